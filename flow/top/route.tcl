# Antenna diodes, global route with repair and tap balancing, detailed
# route and fill of the top
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report_clock.tcl
load_corners_stage cts
# The platform's wire model reads Metal5 at less than half the extracted
# capacitance, and Metal2 and Metal3 at 3.5 to 6 times the extracted
# resistance (t17: 381 nets over 300 fF and hold -0.19 ns at fast once extracted,
# where the global-route estimate showed five and +0.10 ns). The top's
# routed wires are estimated with a fit to its own extraction, at each
# corner as sign-off scales it.
source $flow_dir/corner_rc.tcl
source_corner_rc $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
load_clock_taps

set block [ord::get_db_block]
file mkdir $build/reports

# The top's own scan ports were joined to their chains after the port
# buffers went in, so each gets its buffer here.
set scan_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {[um $x] + 12.0}] [um $y]] \
            -buffer_name scan_port_buffer_$scan_buffers -net_name scan_port_net_$scan_buffers
        incr scan_buffers
    }
}
puts "scan port buffers: $scan_buffers"

# The trunk's double-width wires collect more charge than the antenna
# repair foresaw (one net broke the Metal2 ratio at 248 against 200 in t8),
# so each trunk input gets a diode beside it. The partition's inputs have
# theirs inside it, and the top's loads of partition outputs get one each.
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
puts "partition edge diodes: [partition_edge_diodes]"
puts "SRAM pin diodes: [sram_pin_diodes]"
detailed_placement -max_displacement {1000 300}
global_connect
puts "SRAM diodes, farthest from its pin: [sram_diode_reach]"

# The trunk gets double width and spacing.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^core_clock_(entry|feed_[0-9]+|west_[0-9]+|east_[0-9]+)_clock$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets at double width and spacing"

# global route. The outer SRAMs' buses reach the band on Metal5 alone,
# straight over their neighbours, where the global router found too few
# tracks at the adjustment that the placement stages use; Metal4 and Metal5
# keep more of their tracks here.
set_top_adjustments
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
pin_access
global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $build/reports/route_congestion.rpt
write_guides $build/route_first.guide
write_db $build/route_first.odb
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max
report_worst_slack -min

# The taps were balanced on the placement's wire estimate; on the routed
# trunk they are balanced again. Clock-pin slew is left to the ECO: the
# upsizing in repair_clock_pin_slew bypasses the resizer, and the next
# estimate on the global route stopped with EST-0104 (inconsistent
# parasitics state) in t25.
balance_clock_taps global_routing
balance_cfg_scan_tap global_routing
report_top_clocks stdout

# Repair on the routed estimates, then route the moved cells again. Diodes
# added later load their nets, and detailed routes run longer than the
# global ones, hence the margins. Hold repair puts delay cells in front of
# the SRAMs, whose slow output broke the SRAM pins' 0.38 ns slew limit
# (0.92 ns in t13), so the electrical repair runs once more after it.
repair_design_all -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
repair_design_all -slew_margin 30 -cap_margin 20

# The incremental route after the repair leaves four nets over FS2 in
# gcells with no track (t13). Routing everything afresh does not clear them
# and sends FS3's nets the long way round (-4.9 to -5.7 ns in t14 and t15),
# so up to ten such gcells are left to the detailed router.
proc route_overflow {} {
    global build
    set report $build/reports/route_congestion.rpt
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    return $overflow
}

file delete -force $build/reports/route_congestion.rpt
global_route -start_incremental
# The repair's cells are legalized first, so that each diode goes beside its
# load's final place (in the partition, diodes placed before legalization
# ended up to 22 um from their loads in c10).
detailed_placement -max_displacement {1000 300}
puts "partition edge diodes after repair: [partition_edge_diodes]"
puts "SRAM pin diodes after repair: [sram_pin_diodes]"
detailed_placement -max_displacement {1000 300}
global_connect
puts "SRAM diodes, farthest from its pin: [sram_diode_reach]"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/route_congestion.rpt
set overflow [route_overflow]
puts "global route after repair: $overflow gcells over capacity"
estimate_parasitics -global_routing
set report [open $build/reports/route_global.rpt w]
puts $report "Global route after repair, global-route parasitics, 5% OCV"
report_top_clocks $report
report_top_slack $report
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/reports/route_global.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $build/reports/route_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/route_global.rpt
puts [exec head -40 $build/reports/route_global.rpt]

repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
global_connect
write_guides $build/route.guide
write_db $build/route_global.odb

# Detailed routing starts only from a clean global route with timing nearly
# met. The first pass may leave a few overflows beside the frame store,
# which the incremental pass after repair must have cleared. Setup reads
# worse on the global-route estimate than on extracted wires (FS3's read
# path -0.28 ns here in t8 and -0.07 ns at sign-off), so up to 0.5 ns short
# is let through, for the ECO on extracted wires to take up.
if {$overflow > 10} {
    error "global route after repair: $overflow gcells over capacity, see route_congestion.rpt"
}
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_worst < -0.5 || $hold_worst < -0.05} {
    error [format "global route: setup %.3f ns, hold %.3f ns; not routing in detail" $setup_worst $hold_worst]
}

# The detailed router refused t13's guides as congested (DRT-0352). They
# are read back from a guide file, without the global router's state, so
# that the router settles the few gcells over capacity itself; any marker
# that it leaves there shows in its report and in sign-off's routing check.
# Each antenna repair routes globally again and needs the same.
proc reload_guides {} {
    global build
    write_guides $build/route.guide
    grt::clear_route_guides
    read_guides $build/route.guide
}
reload_guides

# detailed route
set route_args [list -output_drc $build/reports/route_drc.rpt -output_maze $build/route_maze.log \
    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Each antenna repair needs another detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    reload_guides
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.rpt
save_stage route
