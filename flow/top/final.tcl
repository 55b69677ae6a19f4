# Fill and the final database, DEF and netlist of the top
source [file dirname [info script]]/setup.tcl
load_stage eco_antenna 0

# Fill, without decap cells: their Metal1 breaks M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed -verbose]} {
    error "the top has unrouted nets"
}
report_design_area
source $flow_dir/../common/spare_cells.tcl
puts "spare cells: [spare_cell_count]"

save_stage final
write_def $build/final.def
write_verilog $build/final.v
