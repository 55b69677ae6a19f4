# Flat timing of brx with its four carrier copies, one mode and corner a session
#
# usage: FLAT_MODE=func|shift FLAT_CORNER=slow_1p08V_125C|fast_1p32V_m40C FLAT_OUT=dir \
#        FLAT_TOP_NETLIST=v FLAT_TOP_SPEF=stitched.spef FLAT_CARRIER_NETLIST=v FLAT_CARRIER_SPEF=spef \
#        sta -no_init -threads 4 -exit scripts/flat_timing.tcl
#
# FLAT_SDC replaces constraints/brx.MODE.sdc. An empty FLAT_TOP_SPEF leaves
# the top unannotated, which the annotation check then fails.

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out [file join $::env(FLAT_OUT) ${mode}_$corner]
file mkdir $out
set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc finish {} {
    global failures out
    set summary [open [file join $out result.txt] w]
    foreach message $failures {
        puts $summary "FAIL: $message"
    }
    if {[llength $failures] > 0} {
        puts $summary "flat_timing: [llength $failures] failures"
        close $summary
        puts "flat_timing: [llength $failures] failures"
        exit 1
    }
    puts $summary "flat_timing: pass"
    close $summary
    puts "flat_timing: pass"
    exit 0
}

# Inputs
# The cells' Liberty is the flow platform's copy (revision 0.1.3), which the
# flow and sign-off read too. The PDK's own revision 0.1.4 gave the
# partition 50 ps less hold slack. FLAT_CELL_LIB_DIR selects another copy.
set cell_dir [expr {[info exists ::env(FLAT_CELL_LIB_DIR)] ? $::env(FLAT_CELL_LIB_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
switch -glob -- $corner {
    slow* {
        set libs [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib]
    }
    fast* {
        # The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
        set libs [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib]
    }
    default {
        fail "corner $corner is neither slow nor fast"
        finish
    }
}
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/brx.$mode.sdc"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set carrier_netlist $::env(FLAT_CARRIER_NETLIST)
set carrier_spef $::env(FLAT_CARRIER_SPEF)

set missing 0
foreach file [concat $libs [list $sdc $top_netlist $carrier_netlist $carrier_spef] [expr {$top_spef eq "" ? {} : $top_spef}]] {
    if {![file readable $file]} {
        fail "missing input $file"
        incr missing
    }
}
if {$top_spef eq ""} {
    fail "no SPEF for the top was given"
}
if {$missing > 0} {
    finish
}

# Netlists
foreach lib $libs {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $carrier_netlist
link_design brx

set before [llength $failures]
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    }
}
if {[llength $unlinked] > 0} {
    fail "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}
set carriers [lsort [lmap inst [get_cells u_carrier*] { get_full_name $inst }]]
if {$carriers ne {u_carrier0 u_carrier1 u_carrier2 u_carrier3}} {
    fail "carrier instances are {$carriers}"
}
foreach inst $carriers {
    if {[llength [get_cells -quiet $inst/*]] == 0} {
        fail "$inst is empty, so the partition's netlist was not linked into it"
    }
}
if {[llength $failures] > $before} {
    finish
}

# Parasitics
# The top's SPEF must come from scripts/stitch_spef.py, which joins the
# partition's part of each boundary net to the top's. It is read after the
# partition's, because the last SPEF read for a net replaces the others.
# read_spef is repeated after the SDC, because a load that the SDC sets once
# it has asked for an arrival is not seen until the SPEF is read again.
proc read_parasitics {} {
    global top_spef carrier_spef carriers
    foreach inst $carriers {
        read_spef -path $inst $carrier_spef
    }
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
}
read_parasitics

# Constraints
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# Crossings inside each carrier copy
# The top's SDC sees the carriers only as timing views, so the bounds that
# the partition's own SDC puts on its rx_clk and core_clk crossings are
# applied here to each copy again: 4 ns on the Gray pointers, the FIFO words
# and the reset clears, 10 ns on scan data that passes between the trees,
# and no hold check.
# Registers by the clock that arrives at them. all_registers also lists the
# rx registers under core_clk, through the test side of the rx clock mux
# that case analysis has turned off.
proc clocked_by {clock} {
    global clocked
    set name [get_name $clock]
    if {![info exists clocked($name)]} {
        set clocked($name) {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {$name in [lmap arriving [get_property $pin clocks] { get_name $arriving }]} {
                dict set clocked($name) [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return $clocked($name)
}

proc reached_from {clock} {
    global reached
    set name [get_name $clock]
    if {![info exists reached($name)]} {
        set starts {}
        foreach pin [all_registers -clock $clock -output_pins] {
            if {[dict exists [clocked_by $clock] [get_full_name [get_cells -of_objects $pin]]]} {
                lappend starts $pin
            }
        }
        set reached($name) {}
        foreach pin [get_fanout -from $starts -endpoints_only -flat -trace_arcs enabled] {
            dict set reached($name) [get_full_name $pin] 1
        }
    }
    return $reached($name)
}

proc crossing_scan_pins {from to inst} {
    set pins {}
    foreach pin [all_registers -clock $to -data_pins] {
        set name [get_full_name $pin]
        if {[string match $inst/* $name] && [string match */SCD $name] && [dict exists [reached_from $from] $name]
            && [dict exists [clocked_by $to] [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

if {$mode eq "func"} {
    set core [get_clocks core_clk]
    foreach n {0 1 2 3} {
        set rx [get_clocks rx_clk$n]
        set_max_delay 4.0 -ignore_clock_latency -from $rx -to $core
        set_false_path -hold -from $rx -to $core
        set_max_delay 4.0 -ignore_clock_latency -from $core -to $rx
        set_false_path -hold -from $core -to $rx

        set into_core [crossing_scan_pins $rx $core u_carrier$n]
        if {[llength $into_core] > 0} {
            set_max_delay 10.0 -ignore_clock_latency -from $rx -to $into_core
        }
        set into_rx [crossing_scan_pins $core $rx u_carrier$n]
        if {[llength $into_rx] > 0} {
            set_max_delay 10.0 -ignore_clock_latency -from $core -to $into_rx
        }

        puts "u_carrier$n: [llength $into_core] scan pins from rx_clk$n into core_clk, [llength $into_rx] back"
    }
}

# Carrier resets, split between the levels
# The top bounds rx_rst_nN up to the partition pin, where flat timing finds
# no endpoint, and the partition bounds it from its pin on. The path through
# gets the sum, which in shift equals the top's own 20 ns to scan_clk.
set reset_split [dict create func {10.0 4.0} shift {16.0 4.0}]
lassign [dict get $reset_split $mode] top_share partition_share
set reset_bound [expr {$top_share + $partition_share}]
foreach n {0 1 2 3} {
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rx_rst_n$n] -through [get_pins u_carrier$n/rx_rst_n]
}
read_parasitics

# Annotation: every driver with a load must have its whole net extracted
proc loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section none
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        set driver $name
        if {$section eq "none"} {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [loads $pin] > 0} {
                lappend unannotated $name
            }
        }
    } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> name]} {
        dict lappend partial $driver $name
    }
}

proc level_of {name} {
    if {[regexp {^(u_carrier\d)/} $name -> inst]} {
        return $inst
    }
    return top
}

# A boundary net that kept only one level's part has no wire at all where
# the driver lies in the other level.
set bare {}
foreach inst $carriers {
    foreach pin [get_pins $inst/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[$net wire_capacitance [sta::cmd_scene] max] == 0} {
            lappend bare [get_full_name $pin]
        }
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] boundary nets have no wire, first [lrange $bare 0 4]"
}

set annotation_file [open [file join $out annotation.rpt] w]
set counts {}
foreach name $unannotated {
    dict incr counts "[level_of $name] unannotated"
}
dict for {driver names} $partial {
    dict incr counts "[level_of $driver] partial"
}
dict for {key count} $counts {
    puts $annotation_file "$key drivers: $count"
}
puts $annotation_file ""
foreach name $unannotated {
    puts $annotation_file "unannotated $name"
}
dict for {driver names} $partial {
    puts $annotation_file "partial $driver: [llength $names] loads without parasitics, first [lindex $names 0]"
}
close $annotation_file
if {[llength $unannotated] > 0 || [dict size $partial] > 0} {
    fail "[llength $unannotated] loaded drivers unannotated and [dict size $partial] partly annotated, see annotation.rpt"
}

# Slack by mode and corner
set report [open [file join $out summary.txt] w]
puts $report "flat timing of brx, mode $mode, corner $corner"
puts $report "netlists $top_netlist $carrier_netlist"
puts $report "parasitics [expr {$top_spef eq "" ? "(none for the top)" : $top_spef}] $carrier_spef"
puts $report "constraints $sdc"
puts $report ""

foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    puts $report [format "%-5s WNS %8.3f ns  TNS %10.3f ns" $check [expr {$wns * 1e9}] [expr {$tns * 1e9}]]
    if {$wns < 0} {
        fail [format "%s WNS %.3f ns in %s at %s" $check [expr {$wns * 1e9}] $mode $corner]
    }
}
puts $report ""

# Worst slack by where a path starts and ends: inside one copy, across its
# boundary either way, or within the top. The top's own sign-off sees paths
# across the boundary only through the carrier's timing views.
proc path_class {start end} {
    set from [level_of $start]
    set to [level_of $end]
    if {$from eq $to} {
        return [expr {$from eq "top" ? "top" : "inside"}]
    }
    if {$from eq "top"} {
        return "into carrier"
    }
    if {$to eq "top"} {
        return "out of carrier"
    }
    return "carrier to carrier"
}

puts $report [format "%-5s %-18s %-11s %9s %9s" check class level worst endpoints]
set worst_lines {}
foreach {check side} {setup max hold min} {
    set worst {}
    set worst_path {}
    set count {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set class [path_class $start $finish]
        set level [expr {$class eq "top" ? "top" : ($class eq "into carrier" ? [level_of $finish] : [level_of $start])}]
        set key [list $class $level]
        set slack [get_property $end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
            dict set worst_path $key [list $start $finish]
        }
        dict incr count $key
    }
    foreach key [lsort [dict keys $worst]] {
        lassign $key class level
        puts $report [format "%-5s %-18s %-11s %9.3f %9d" $check $class $level [dict get $worst $key] [dict get $count $key]]
        lappend worst_lines [format "%-5s %-18s %-11s %s -> %s" $check $class $level {*}[dict get $worst_path $key]]
    }
}
puts $report ""
puts $report [join $worst_lines "\n"]
close $report

# Each level's share of the carrier resets. The top's part ends at the
# partition's first cell, so it holds the whole boundary net. The
# partition's part runs from there and includes the recovery or setup time.
set reset_file [open [file join $out resets.rpt] w]
puts $reset_file [format "%-10s %-20s %8s %8s %10s %8s %8s" reset pin top budget partition budget total]
foreach n {0 1 2 3} {
    set pin u_carrier$n/rx_rst_n
    set ends [sta::find_timing_paths -from [get_ports rx_rst_n$n] -through [get_pins $pin] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set top_part {}
    set partition_part {}
    foreach end $ends {
        set points [get_property $end points]
        set entry {}
        foreach point [lrange $points 0 end-1] {
            if {[string match u_carrier$n/* [get_full_name [get_property $point pin]]]} {
                set entry [get_property $point arrival]
                break
            }
        }
        if {$entry eq ""} {
            continue
        }
        set inside [expr {([$end data_arrival_time] + [$end margin]) * 1e9 - $entry}]
        if {$top_part eq "" || $entry > $top_part} {
            set top_part $entry
        }
        if {$partition_part eq "" || $inside > $partition_part} {
            set partition_part $inside
            set partition_end [get_full_name [get_property $end endpoint]]
        }
    }
    if {$top_part eq ""} {
        fail "no path from rx_rst_n$n through $pin"
        continue
    }
    puts $reset_file [format "%-10s %-20s %8.3f %8.3f %10.3f %8.3f %8.3f" rx_rst_n$n $pin \
        $top_part $top_share $partition_part $partition_share [expr {$top_part + $partition_part}]]
    if {$top_part > $top_share} {
        fail [format "rx_rst_n%d reaches %s at %.3f ns, over the top's %.1f ns" $n $pin $top_part $top_share]
    }
    if {$partition_part > $partition_share} {
        fail [format "%s takes %.3f ns to %s, over the partition's %.1f ns" $pin $partition_part $partition_end $partition_share]
    }
}
close $reset_file

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > [file join $out hold.rpt]
report_check_types -violators -digits 3 > [file join $out violators.rpt]

if {$mode eq "func"} {
    source [file join $root scripts clock_report.tcl]
}

finish
