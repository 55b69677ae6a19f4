# Clock trees, then timing repair against the built trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
read_db $build/3_place.odb
read_sdc $::env(CARRIER_SDC)
set_carrier_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform's cells that repair must not use; the wrappers instantiate theirs
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The rx clock mux goes right above the rx_clk pin, so the tree starts at the
# capture flops and not 170 um up the column.
set mux [$block findInst u_rx_clock_mux/u_cell]
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set mux_width [[$mux getMaster] getWidth]
$mux setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $mux_width) / 2}] [expr {int(2 * 3.78 * $dbu)}]
$mux setPlacementStatus PLACED
detailed_placement

# Trees. The kit's fanout limit of 8 holds on clock nets too, so leaf
# clusters stay at 8 sinks and the root is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival_at {pin clock {corner slow}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner] * 1e9}]
}

# Takes out the builder's delay buffer right in front of a clock pin, if the
# pin is its only load. Gives 1 if one came out.
proc remove_delay_buffer {pin} {
    set clock_iterm [sta::sta_to_db_pin $pin]
    set net [$clock_iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match *delaybuf* [$buffer getName]] || [llength [$net getITerms]] != 2} {
        return 0
    }
    set upstream [[$buffer findITerm A] getNet]
    $clock_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_iterm connect $upstream
    estimate_parasitics -placement
    return 1
}

# The SRAM's read path has about 1 ns to spare, so its clock must not come
# later than its capture row. The builder balances the macros with a chain of
# delay buffers; the last ones in front of each SRAM come out until its clock
# leads the earliest capture flop at both corners.
foreach bank {0 1} {
    set macro_pin [get_pins u_delay_path/u_line/u_bank$bank/u_macro/A_CLK]
    set row_pins [get_pins u_delay_path/u_line/capture${bank}*/CLK]
    foreach corner {slow fast} {
        set row_first($corner) [tcl::mathfunc::min {*}[lmap pin $row_pins {clock_arrival_at $pin core_clk $corner}]]
    }
    set removed 0
    while {([clock_arrival_at $macro_pin core_clk slow] > $row_first(slow)
            || [clock_arrival_at $macro_pin core_clk fast] > $row_first(fast))
           && [remove_delay_buffer $macro_pin]} {
        incr removed
    }
    puts [format "SRAM %d clock: %d delay buffers removed, %.3f and %.3f ns against the capture row's first %.3f and %.3f ns" \
        $bank $removed [clock_arrival_at $macro_pin core_clk slow] [clock_arrival_at $macro_pin core_clk fast] \
        $row_first(slow) $row_first(fast)]
}

# The builder also balances the test clock input of the rx clock mux, which
# is no sink, with a chain of about 20 delay buffers. That put the rx tree
# 2.5 ns behind the core tree in shift mode, so the chain comes out.
set test_pin [get_pins u_rx_clock_mux/u_cell/A1]
set removed 0
while {[remove_delay_buffer $test_pin]} {
    incr removed
}
puts "rx clock mux test input: $removed delay buffers removed"

# The capture flops hang on the first level of the rx tree, about 0.6 ns
# ahead of the FIFO's write side behind its inverter and clock gates. Buffers
# in front of them bring them to the write side's mean, so that the only rx
# registers on port paths lie at the clock's mean arrival. Their hold against
# the 1.5 ns minimum input delay keeps about 0.45 ns at the slow corner.
set capture_pins [get_pins u_capture/*/CLK]
set write_side {}
foreach pin [all_registers -clock rx_clk -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK" && [lsearch -exact $capture_pins $pin] < 0} {
        lappend write_side [clock_arrival_at $pin rx_clk]
    }
}
set write_mean [expr {[tcl::mathop::+ {*}$write_side] / [llength $write_side]}]
set capture_nets [dict create]
foreach pin $capture_pins {
    dict lappend capture_nets [[sta::sta_to_db_pin $pin] getNet] $pin
}
set added 0
dict for {net pins} $capture_nets {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
    set arrivals [lmap pin $pins {clock_arrival_at $pin rx_clk}]
    while {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $write_mean - 0.06} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
            -buffer_name rx_capture_delay_$added -net_name rx_capture_clock_$added
        incr added
        estimate_parasitics -placement
        set arrivals [lmap pin $pins {clock_arrival_at $pin rx_clk}]
    }
}
set capture_arrivals [lmap pin $capture_pins {clock_arrival_at $pin rx_clk}]
puts [format "rx capture clock: %d buffers added, %.3f to %.3f ns against the write side's mean %.3f ns" \
    $added [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals] $write_mean]

# Chain 0 opens on the rx tree, which in shift mode hangs behind the core
# tree and the rx clock mux, about 0.5 ns after the scan clock's mean at the
# slow corner. Its scan input is a crossing in functional mode, so the flow's
# hold repair never sees it: two delay cells go in front of that first cell,
# which the functional 10 ns bound on the path absorbs.
set rx_data_pins [all_registers -clock rx_clk -data_pins]
set padded 0
foreach pin [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat] {
    if {[lsearch -exact $rx_data_pins $pin] < 0} {
        continue
    }
    foreach step {0 1} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -buffer_name scan_entry_delay_$padded -net_name scan_entry_net_$padded
        incr padded
    }
}
puts "scan inputs into the rx tree: $padded delay cells"

# The builder gave some branch points up to 16 loads. Each one over the
# kit's fanout limit of 8 gets a buffer for every 8 of its loads, so that
# all of them keep the same depth.
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set buffer [odb::dbInst_create $block $split_master clock_split_$split]
        set split_net [odb::dbNet_create $block clock_split_net_$split]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}
puts "clock nets over the fanout limit: $split buffers added"

detailed_placement
write_db $build/4_1_tree.odb

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_sdc $::env(CARRIER_SDC)
estimate_parasitics -placement
puts "after the tree:"
carrier_report_slack stdout

# Repair at both corners. The hold margin covers the step from placement
# estimates to extracted wires.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set report $build/reports/4_cts.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock tree and repair, placement parasitics, 5% OCV"
foreach corner {slow fast} {
    carrier_report_clocks $corner $out
}
carrier_report_slack $out
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec cat $report]

write_db $build/4_cts.odb
