# Clock ECO on the second ECO stage's database: the frame-store SRAMs'
# clock taps are padded back to their lead on extracted wires, timing is
# repaired, and the touched nets are routed again.
#
# The route stage balances each SRAM to its capture row less
# sram_clock_lead (0.45 ns) on the global route's estimate. On t23's
# extracted wires, after the ECO had given the SRAM feed net a copy of its
# driver, the SRAMs led their rows by 0.63 to 0.80 ns, and the earliest
# SRAM clock stood 0.95 ns before the latest top register (flat timing of
# make handoff: 1.002 ns of core_clk skew across the block at slow, limit
# 0.8). Each SRAM tap is now padded to its row's first register less the
# lead, and no earlier than the latest top register less 0.71 ns: the
# block's limit, read on late arrivals with the 5% derate (0.8 / 1.05 =
# 0.76 ns), less 0.05 ns of margin.
#
# The first ECO's script gives the session: it reads eco_more.odb and its
# extraction, and with no rounds asked for it saves the database unchanged.
# The round below follows that script's round.
set ::eco_from eco_more
set ::eco_to eco_clock
set ::eco_rounds 0
source [file dirname [info script]]/eco.tcl

set skew_budget 0.71

# Latest top register and the SRAM targets, at the slow corner
set latest 0.0
dict for {tap pins} $balance_registers {
    foreach pin $pins {
        set latest [expr {max($latest, [clock_arrival $pin core_clk])}]
    }
}
set floor [expr {$latest - $skew_budget}]
puts [format "SRAM clocks: latest top register %.3f ns, earliest SRAM at %.3f ns" $latest $floor]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
}

set_top_adjustments
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental
# The targets lie above the floor by the balance tolerance, so that a tap
# padded to within the tolerance of its target stays at or above it.
dict for {tap pins} $balance_srams {
    lassign $pins macro row
    set first [tcl::mathfunc::min {*}[lmap pin $row {clock_arrival $pin core_clk}]]
    set target [expr {max($first - $sram_clock_lead, $floor + $balance_tolerance)}]
    pad_tap $tap [list $macro] $target extracted
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {1000 300}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set changed [expr {![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $before [$inst getName]]
            || [dict get $before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "clock ECO: $touched nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt
set trunk 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr trunk
    }
}
puts "clock ECO: $trunk nets with a non-default rule routed again"
reload_guides

set route_args [list -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/${stage}_maze.log -verbose 1]
if {[catch {eco_detailed_route $route_args} message]} {
    puts "clock ECO: incremental detailed route failed ($message); every signal wire is routed again on the kept guides"
    destroy_signal_wires
    reload_guides
    eco_detailed_route $route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3
    global_connect
    reload_guides
    eco_detailed_route $route_args
}
check_antennas -report_file $build/reports/${stage}_antennas.rpt
save_stage $stage
extract $build/$stage.odb
set misses [eco_misses]

set report [open $build/reports/$stage.rpt w]
puts $report "Clock ECO, extracted wires at sign-off's corner RC, 5% OCV"
puts $report [format "SRAM clocks no earlier than %.3f ns at slow (latest top register %.3f ns less %.2f)" \
    $floor $latest $skew_budget]
puts $report "after the clock ECO: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
report_top_clocks $report
report_top_slack $report
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/$stage.rpt
puts [exec head -40 $build/reports/$stage.rpt]
