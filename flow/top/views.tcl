# Hand-off views of the routed top: the abstract LEF and netlist, or the
# parasitics and timing model of one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(TOP_VIEWS)
set_thread_count $::env(THREADS)
file mkdir $views

array set corner_libs [list \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]]

if {![info exists ::env(TOP_VIEW_CORNER)]} {
    read_db $::env(TOP_BUILD)/final.odb
    write_abstract_lef -bloat_occupied_layers $views/brx.lef
    write_verilog $views/brx.v
    exit
}

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output.
set corner $::env(TOP_VIEW_CORNER)
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_liberty $::env(CARRIER_VIEWS)/brx_carrier_$corner.lib
read_db $::env(TOP_BUILD)/final.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc [file normalize constraints/brx.func.sdc]
# Ideal drive at the ports. write_timing_model would otherwise count the
# SDC's driving cell into every arc, and the chip's own drivers come on top.
set_drive 0 [all_inputs]

# Extraction and corner scaling as sign-off does them
source [file dirname [info script]]/../common/extract_rc.tcl
set spef $views/brx_$corner.spef
extract_nominal $spef.nominal
write_corner_spef $spef.nominal $spef $corner
file delete $spef.nominal
read_spef $spef

write_timing_model -library_name brx_$corner -cell_name brx $views/brx_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
