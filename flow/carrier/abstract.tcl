# Views for the top: the abstract LEF, or the timing view of one corner

if {[info exists ::env(CARRIER_VIEW_CORNER)]} {
    set carrier_corners $::env(CARRIER_VIEW_CORNER)
}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb

if {![info exists ::env(CARRIER_VIEW_CORNER)]} {
    # Every layer that the block uses is closed to the top, pins aside.
    write_abstract_lef -bloat_occupied_layers $build/brx_carrier.lef
} else {
    # No port drivers here: write_timing_model would count the clock port's
    # driver into every arc.
    set ::carrier_views 1
    read_sdc $::env(CARRIER_SDC)
    set_carrier_rc
    estimate_parasitics -placement
    set corner $::env(CARRIER_VIEW_CORNER)
    write_timing_model -library_name brx_carrier_$corner -cell_name brx_carrier $build/brx_carrier_$corner.lib
}
