# ECO on the routed top against extracted wires: the cfg_clk mux's test
# clock, trunk antennas, electrical and timing repair, then a new route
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
    foreach corner {slow fast} {
        read_spef -corner $corner $build/eco.spef
    }
}
define_process_corner -ext_model_index 0 X
extract

# The pads below are short nets beside each other and are timed without
# wires here.
proc estimate {parasitics} {
}


# In shift mode the cfg_clk registers take scan_clk through the clock mux,
# whose test input hung on the entry buffer: they were clocked 2.2 ns ahead
# of the core registers. A tap of its own, padded by the func-mode delay of
# the cfg_clk tree, puts them at the core registers' mean.
set mux [$block findInst u_cfg_clock_mux.u_cell]
set test_pin [$mux findITerm A1]
set entry_net [$test_pin getNet]
$test_pin disconnect
set cfg_tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] core_clock_tap_cfg_scan]
set cfg_net [odb::dbNet_create $block core_clock_tap_cfg_scan_clock]
$cfg_net setSigType CLOCK
[$cfg_tap findITerm A] connect $entry_net
[$cfg_tap findITerm X] connect $cfg_net
$test_pin connect $cfg_net
lassign [$mux getLocation] x y
$cfg_tap setLocation $x [expr {$y + [dbu 3.78]}]
$cfg_tap setPlacementStatus PLACED
extract

set cfg_registers [all_registers -clock cfg_clk -clock_pins]
set cfg_tree 0.0
foreach pin $cfg_registers {
    set cfg_tree [expr {$cfg_tree + [clock_arrival $pin cfg_clk] / [llength $cfg_registers]}]
}
set cfg_tree [expr {$cfg_tree - [clock_arrival [get_pins u_cfg_clock_mux.u_cell/A0] cfg_clk]}]
set core_mean 0.0
set count 0
dict for {tap pins} $balance_registers {
    foreach pin $pins {
        set core_mean [expr {$core_mean + [clock_arrival $pin core_clk]}]
        incr count
    }
}
set core_mean [expr {$core_mean / $count}]
puts [format "cfg_clk tree %.3f ns from the mux, core registers at %.3f ns" $cfg_tree $core_mean]
pad_tap core_clock_tap_cfg_scan [get_pins u_cfg_clock_mux.u_cell/A1] [expr {$core_mean - $cfg_tree}] extracted

# The trunk's double-width wires collect more charge than the checker's
# repair foresaw (one net broke the Metal2 ratio at 248 against 200), so
# each trunk input gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach net [$block getNets] {
    if {![regexp {^core_clock_(entry|feed_[0-9]+|west_[0-9]+|east_[0-9]+)_clock$} [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master trunk_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[[$iterm getInst] getLocation]
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "trunk diodes: $diodes"

# Repair on extracted wires
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose
global_connect

# An incremental detailed route stopped on the wires that it kept at the
# SRAMs' off-grid pins (DRT-1010), so every signal net is routed afresh from
# a new global route, as in the route stage.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_top_adjustments
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
global_route -congestion_iterations 50 -congestion_report_file $build/reports/eco_congestion.rpt

set route_args [list -output_drc $build/reports/eco_drc.rpt -output_maze $build/eco_maze.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# Saved ahead of the extraction, which drops the router's patches.
save_stage eco

extract
set report [open $build/reports/eco.rpt w]
puts $report "ECO, extracted wires at nominal RC, 5% OCV"
report_top_clocks $report
report_top_slack $report
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco.rpt
puts [exec head -40 $build/reports/eco.rpt]
