# Global placement of the top's cells around the fixed partitions and SRAMs
source [file dirname [info script]]/setup.tcl
load_stage pdn

set_dont_use $dont_use_cells

# Port buffers, so that each switching port sees one cell
buffer_ports -inputs -outputs

global_placement -density $place_density -timing_driven -routability_driven

save_stage global_place
