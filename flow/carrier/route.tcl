# Global route, antenna repair, detailed route and fill

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CARRIER_SDC)
set_carrier_rc
# Global-route estimates use the top's fit of each layer to the extraction
# (flow/top/layer_rc.tcl), with capacitance scaled to sign-off's corner, as
# the top's route stage does. On the platform's own figures (Metal5 at
# 0.086 fF/um, against 0.204 fitted) the estimate of c13's
# u_delay_path/read_data[32], 280 um from an o21ai_1, read 0.50 ns at slow,
# so repair left it; sign-off read 1.252 ns, and this model reads 1.07 ns.
source [file join [file dirname [info script]] .. top corner_rc.tcl]
source_corner_rc [file join [file dirname [info script]] .. top layer_rc.tcl] $carrier_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

# The top's wires end on the partition's ports, and the abstract that the
# top routes against carries no antenna figures. Each input has had a fixed
# diode at its pin since global placement (place_pin_diodes), and every gate
# on a port's net gets a diode beside it as well (diodes_beside_loads), here
# and again after repair, whose buffers are new loads.
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
proc port_diodes {} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            incr added [diodes_beside_loads $net port_diode]
        }
    }
    return $added
}
puts "pin diodes back on their ports' nets: [reconnect_pin_diodes]"
puts "port diodes: [port_diodes]"
detailed_placement
global_connect
puts "pin diodes, farthest from its pin: [pin_diode_reach]"

# Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access
# only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowding Metal2 slows the detailed router most on this kit, so it keeps
# the largest share free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
puts "global route:"
carrier_report_slack stdout

# Repair on the routed estimates, then route the moved cells again. The
# antenna diodes that follow add to their nets' load, and one enable net of a
# clock gate then missed the slew limit (1.255 ns), hence the margins. With
# the pin diodes, a margin of 30% left 7 pins over the limit at sign-off in
# c12 (worst 1.355 ns, read_header[32], 290 um from an o21ai_1), and 50%
# still left 4 in c13 on the platform's wire figures (above), so slew keeps
# 50%, the margin that the sign-off tool's closing help gives for a level
# full of diodes. The SRAM
# inputs lost up to 0.37 ns of hold from this estimate to extracted wires
# (+0.27 ns here, -0.10 ns extracted, on A_DIN), so their clock pins carry
# 0.3 ns more hold uncertainty while they are repaired.
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set sram_clocks [get_pins -hierarchical */u_macro/A_CLK]
set_clock_uncertainty -hold 0.35 $sram_clocks
repair_timing -hold -hold_margin 0.1
set_clock_uncertainty -hold 0.05 $sram_clocks
global_route -start_incremental
# The repair's cells are legalized first, so that each diode goes beside
# its load's final place.
detailed_placement
puts "pin diodes back on their ports' nets: [reconnect_pin_diodes]"
puts "port diodes after repair: [port_diodes]"
detailed_placement
global_connect
puts "pin diodes, farthest from its pin: [pin_diode_reach]"
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
puts "global route after repair:"
carrier_report_slack stdout

# Diodes where the global routes break the antenna ratio
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
global_connect
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# Detailed routing starts only from a clean global route with timing nearly
# met; anything worse is judged here and not after an hour of routing.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_worst < -0.1 || $hold_worst < -0.05} {
    error [format "global route: setup %.3f ns, hold %.3f ns; not routing in detail" $setup_worst $hold_worst]
}

# detailed route
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt \
    -output_maze $build/5_2_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Each antenna repair needs another detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_antennas.rpt
write_db $build/5_2_route.odb

# Fill, without decap cells: their Metal1 breaks M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed -verbose]} {
    error "the partition has unrouted nets"
}
report_design_area
source [file join [file dirname [info script]] .. common spare_cells.tcl]
puts "spare cells: [spare_cell_count]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
