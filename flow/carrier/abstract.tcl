# Views for the top from the routed partition: the abstract LEF and netlist,
# or the parasitics and timing view of one corner

if {[info exists ::env(CARRIER_VIEW_CORNER)]} {
    set carrier_corners $::env(CARRIER_VIEW_CORNER)
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clock.tcl]
read_db $build/final.odb

if {![info exists ::env(CARRIER_VIEW_CORNER)]} {
    # Every layer that the block uses is closed to the top, pins aside.
    write_abstract_lef -bloat_occupied_layers $build/brx_carrier.lef
    write_verilog $build/brx_carrier.v
} else {
    # No port drivers here: write_timing_model would count the clock port's
    # driver into every arc.
    set ::carrier_views 1
    set ::clock_tree_built 1
    read_sdc $::env(CARRIER_SDC)
    set_carrier_rc
    set corner $::env(CARRIER_VIEW_CORNER)

    # The platform's extraction rules have one process corner, so both views
    # take nominal wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/brx_carrier_$corner.spef
    read_spef $build/brx_carrier_$corner.spef

    write_timing_model -library_name brx_carrier_$corner -cell_name brx_carrier $build/brx_carrier_$corner.lib

    set report $build/reports/7_views_$corner.rpt
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "Routed partition, extracted wires, $corner corner, no port drivers"
    carrier_report_clocks $corner $out
    carrier_report_slack $out
    close $out
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    puts [exec cat $report]
}
