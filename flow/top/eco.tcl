# ECO on the routed top against extracted wires: the last electrical and
# timing misses are repaired, and only the nets that the repair touched are
# routed again
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report_clock.tcl
load_corners_stage route
set ::clock_tree_built 1
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
load_clock_taps

set block [ord::get_db_block]
file mkdir $build/reports

proc extract {} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco.spef
    foreach corner {slow typ fast} {
        read_spef -corner $corner $build/eco.spef
    }
}
define_process_corner -ext_model_index 0 X
extract

# The wires are extracted already.
proc estimate {parasitics} {
}

proc eco_misses {} {
    set misses {}
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup < 0.0} {
        lappend misses [format "setup %.3f ns" $setup]
    }
    if {$hold < 0.0} {
        lappend misses [format "hold %.3f ns" $hold]
    }
    unset_case_analysis [get_ports scan_mode]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_mode]
    if {$slews > 0} {
        lappend misses "$slews slew"
    }
    if {$caps > 0} {
        lappend misses "$caps capacitance"
    }
    set clock_pins 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > 0.150} {
            incr clock_pins
        }
    }
    if {$clock_pins > 0} {
        lappend misses "$clock_pins clock-pin slew"
    }
    return $misses
}

set misses [eco_misses]
puts "ECO, extracted wires: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"

if {[llength $misses]} {
    set_top_adjustments
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.0

    # Cells and connections before the repair, to find the nets that it
    # touches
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

    global_route -start_incremental
    repair_clock_pin_slew extracted
    repair_design_all -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.1

    # Only new and resized cells move.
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
    puts "ECO: $touched nets routed again"
    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

    # Guides read back from a file, as in the route stage (DRT-0352)
    proc reload_guides {} {
        global build
        write_guides $build/eco.guide
        grt::clear_route_guides
        read_guides $build/eco.guide
    }
    reload_guides

    set route_args [list -output_drc $build/reports/eco_drc.rpt -output_maze $build/eco_maze.log -verbose 1]
    # An incremental detailed route once stopped on wires that it kept at the
    # SRAMs' off-grid pins (DRT-1010). Every signal net is then routed afresh
    # from a new global route.
    if {[catch {detailed_route {*}$route_args} message]} {
        puts "ECO: incremental detailed route failed ($message); routing every signal net again"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
        reload_guides
        detailed_route {*}$route_args
    }
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1
        global_connect
        reload_guides
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# Saved ahead of the extraction, which drops the router's patches.
save_stage eco

extract
set report [open $build/reports/eco.rpt w]
puts $report "ECO, extracted wires at nominal RC, 5% OCV"
puts $report "before the ECO: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
puts $report "after the ECO: [expr {[llength [eco_misses]] ? [join [eco_misses] {, }] : {no misses}}]"
report_top_clocks $report
report_top_slack $report
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco.rpt
puts [exec head -40 $build/reports/eco.rpt]
