# Placed timing of the top at the slow corner, with the SDC's 5% derates
source [file dirname [info script]]/setup.tcl
load_stage place 0

estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/place_timing.rpt

tee -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} -format end}
tee -append -file $report {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}

# Worst slack by kind of path
proc worst {label args} {
    global report
    set paths [find_timing_paths -path_delay max {*}$args]
    set out [open $report a]
    if {[llength $paths] == 0} {
        puts $out [format "class: %-40s no path" $label]
    } else {
        set path [lindex $paths 0]
        puts $out [format "class: %-40s %7.3f ns  %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
}

set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == output"]
worst "SRAM read to capture" -through $sram_outputs
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == input"]
worst "into the SRAMs" -to $sram_inputs
foreach bank {0 1 2 3} {
    worst "SRAM read, FS$bank" -through [get_pins "u_frame_store.bank_slice\\\[$bank\\\].u_sram.u_macro/A_DOUT*"]
}
worst "partition words to staging" -through [get_pins {u_carrier*/out_data* u_carrier*/out_valid u_carrier*/out_sof}]
worst "partition delay maxima" -through [get_pins {u_carrier*/dly_max* u_carrier*/dly_valid}]
worst "partition register reads" -through [get_pins {u_carrier*/reg_rdata* u_carrier*/reg_ack}]
worst "broadcast into the partitions" -to [get_pins {u_carrier*/tb_time* u_carrier*/dly_target*}]
worst "credits and register bus into the partitions" -to [get_pins {u_carrier*/out_credit u_carrier*/reg_*}]
worst "merge compare stage" -to [get_pins u_merge.order*/D]
worst "egress ports" -to [get_ports {egr_valid egr_data[*] egr_keep[*] egr_last}]
worst "egr_ready" -from [get_ports egr_ready]
worst "register port" -to [get_ports {cfg_ack cfg_rdata[*]}]
worst "register port inputs" -from [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]

# Wires across the spine at the two edges of the middle section, which set
# the spine's height
set block [ord::get_db_block]
set partitions [macros brx_carrier]
set cuts [list west [[[lindex $partitions 1] getBBox] xMax] east [[[lindex $partitions 2] getBBox] xMin]]
set counts {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach {side x} $cuts {
        if {$low < $x && $high > $x} {
            dict incr counts $side
        }
    }
}
set spine [open $report a]
dict for {side count} $counts {
    puts $spine "spine: $count nets cross the $side edge of the middle section"
    puts "spine: $count nets cross the $side edge of the middle section"
}
close $spine
