# Writes the routed top's DEF and its extraction with the platform's rules,
# for scripts/fit_layer_rc.py (make top-fit-rc), which refits
# flow/top/layer_rc.tcl. The route stage's database is read before its ECO.
source [file dirname [info script]]/setup.tcl
load_corners_stage route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/fit_rc.spef
write_def $build/fit_rc.def
