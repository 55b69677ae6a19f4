# Clock insertion, skew and per-lane capture spread, sourced by flat_timing.tcl in func mode

set core_insertion_limit 5.1
set block_skew_limit 0.8
set partition_skew_limit 0.5
set rx_insertion_limit 2.7
set lane_spread_limit 0.6

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Clock sinks: the clock pins of edge-triggered registers and SRAMs that the
# clock reaches in this mode. The rx FIFO's write side is clocked on the
# falling edge, and all_registers also lists it under core_clk through the
# test side of the rx clock mux, which case analysis has turned off.
proc clock_sinks {clock} {
    set sinks {}
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            if {$clock in [clock_names $pin]} {
                lappend sinks [list $pin $edge]
            }
        }
    }
    return $sinks
}

# Latency of the active edge at a clock pin in ns, late and early. A pin
# behind an inverter sees the clock's rising edge as a fall, so the edge
# is taken by time: the earlier of the two for a register on the rising
# edge, the later one less half a period for one on the falling edge.
proc latency {sink clock} {
    lassign $sink pin edge
    set result {}
    foreach side {max min} {
        set times [list [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
        if {$edge eq "rise"} {
            lappend result [tcl::mathfunc::min {*}$times]
        } else {
            lappend result [expr {[tcl::mathfunc::max {*}$times] - [get_property [get_clocks $clock] period] / 2.0}]
        }
    }
    return $result
}

set clock_file [open [file join $out clock.rpt] w]
puts $clock_file "clock report of brx, corner $corner, late and early arrivals with the SDC's derates"
puts $clock_file ""

# core_clk, over the block and in each copy
set groups {}
foreach sink [clock_sinks core_clk] {
    lassign [latency $sink core_clk] late early
    set level [level_of [get_full_name [lindex $sink 0]]]
    foreach group [list block $level] {
        dict lappend groups $group $late
    }
}
puts $clock_file [format "%-22s %7s %9s %9s %9s %9s" "core_clk sinks" count "late min" "late max" skew limit]
foreach group {block top u_carrier0 u_carrier1 u_carrier2 u_carrier3} {
    if {![dict exists $groups $group]} {
        fail "core_clk reaches no register in $group"
        continue
    }
    set times [dict get $groups $group]
    set lowest [tcl::mathfunc::min {*}$times]
    set highest [tcl::mathfunc::max {*}$times]
    set skew [expr {$highest - $lowest}]
    set limit [expr {$group eq "block" ? $block_skew_limit : ($group eq "top" ? "" : $partition_skew_limit)}]
    puts $clock_file [format "%-22s %7d %9.3f %9.3f %9.3f %9s" $group [llength $times] $lowest $highest $skew $limit]
    if {$limit ne "" && $skew > $limit} {
        fail [format "core_clk skew %.3f ns in %s, over %.1f ns" $skew $group $limit]
    }
    if {$group eq "block" && $highest > $core_insertion_limit} {
        fail [format "core_clk insertion %.3f ns, over %.1f ns" $highest $core_insertion_limit]
    }
}
puts $clock_file ""

# SRAM clock pins, which the skew above includes
puts $clock_file [format "%-56s %9s %9s" "SRAM clock pin" late early]
foreach sink [clock_sinks core_clk] {
    set pin [lindex $sink 0]
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lassign [latency $sink core_clk] late early
        puts $clock_file [format "%-56s %9.3f %9.3f" [get_full_name $pin] $late $early]
    }
}
puts $clock_file ""

# The top's clock gates: core_clk at each gate's clock pin and at the
# registers behind it, with the buffer levels on the way. The taps balance
# the gates at their clock pins, so a gate whose tree is deeper than the
# others puts its registers late, and the latest of them set the block's
# skew and the SRAMs' floor in the clock ECO.
proc gated_sinks {net depth} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match {sg13g2_buf_*} [get_property $cell ref_name]] ||
            [string match {sg13g2_inv_*} [get_property $cell ref_name]]} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                # The tree builder's dummy loads (clkload*) leave their
                # outputs open, and sta names that net NULL.
                set next [get_nets -quiet -of_objects $out]
                if {$next ni {"" NULL}} {
                    lappend sinks {*}[gated_sinks $next [expr {$depth + 1}]]
                }
            }
        } elseif {[get_property $pin is_register_clock]} {
            lappend sinks [list $pin $depth]
        }
    }
    return $sinks
}
puts $clock_file [format "%-52s %9s %5s %9s %9s %7s" "top clock gate" "gate late" sinks "late min" "late max" levels]
set gate_rows {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    set clk {}
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend clk $pin
        }
    }
    set net [get_nets -quiet -of_objects $gclk]
    if {$net eq "" || [llength $clk] != 1} {
        continue
    }
    set times {}
    set levels {}
    foreach sink [gated_sinks $net 0] {
        lassign $sink pin depth
        lappend times [lindex [latency [list $pin rise] core_clk] 0]
        lappend levels $depth
    }
    if {[llength $times] == 0} {
        continue
    }
    lappend gate_rows [list [get_full_name $gate] [lindex [latency [list $clk rise] core_clk] 0] \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [tcl::mathfunc::max {*}$levels]]
}
# Latest registers first. A table for reading, not a check: the skew above
# is what is judged.
foreach row [lsort -real -decreasing -index 4 $gate_rows] {
    puts $clock_file [format "%-52s %9.3f %5d %9.3f %9.3f %7d" {*}$row]
}
if {[llength $gate_rows] == 0} {
    puts $clock_file "no clock gate of the top drives a register"
}
puts $clock_file ""

# rx_clkN to each copy's capture flops, and the lane spread
# The capture flops are the registers whose data pins the lane's 17 ports
# reach. Spread is data arrival minus clock arrival at those flops, late
# against late and early against early, at this corner.
puts $clock_file [format "%-8s %5s %10s %10s %11s %11s %7s" lane flops "insertion" "early min" "late spread" "early spread" limit]
set lanes [open [file join $out lanes.rpt] w]
puts $lanes [format "%-8s %-44s %9s %9s %9s %9s" lane flop "data late" "clk late" "data early" "clk early"]
foreach n {0 1 2 3} {
    set clock rx_clk$n
    set register_data {}
    foreach pin [all_registers -clock $clock -data_pins] {
        dict set register_data [get_full_name $pin] 1
    }
    set flops {}
    foreach pin [get_fanout -from [get_ports [list rx_data$n\[*\] rx_frame$n]] -endpoints_only -flat] {
        if {[dict exists $register_data [get_full_name $pin]]} {
            lappend flops $pin
        }
    }
    if {[llength $flops] != 17} {
        fail "lane $n has [llength $flops] capture flops, not 17"
        if {[llength $flops] == 0} {
            continue
        }
    }
    set late_offsets {}
    set early_offsets {}
    set insertions {}
    set early_insertions {}
    foreach data $flops {
        set cell [get_cells -of_objects $data]
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        lassign [latency [list $clock_pin rise] $clock] clock_late clock_early
        set data_late [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        set data_early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
        lappend late_offsets [expr {$data_late - $clock_late}]
        lappend early_offsets [expr {$data_early - $clock_early}]
        lappend insertions $clock_late
        lappend early_insertions $clock_early
        puts $lanes [format "%-8s %-44s %9.3f %9.3f %9.3f %9.3f" $clock [get_full_name $cell] \
            $data_late $clock_late $data_early $clock_early]
    }
    set insertion [tcl::mathfunc::max {*}$insertions]
    set late_spread [expr {[tcl::mathfunc::max {*}$late_offsets] - [tcl::mathfunc::min {*}$late_offsets]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early_offsets] - [tcl::mathfunc::min {*}$early_offsets]}]
    puts $clock_file [format "%-8s %5d %10.3f %10.3f %11.3f %11.3f %7.1f" $clock [llength $flops] $insertion \
        [tcl::mathfunc::min {*}$early_insertions] $late_spread $early_spread $lane_spread_limit]
    if {$insertion > $rx_insertion_limit} {
        fail [format "%s insertion %.3f ns, over %.1f ns" $clock $insertion $rx_insertion_limit]
    }
    if {[expr {max($late_spread, $early_spread)}] > $lane_spread_limit} {
        fail [format "lane %d spread %.3f ns, over %.1f ns" $n [expr {max($late_spread, $early_spread)}] $lane_spread_limit]
    }
}
close $lanes
close $clock_file
