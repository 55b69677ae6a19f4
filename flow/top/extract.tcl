# Extraction of a saved top database with the platform's rules, in a session
# of its own, so that the ECO's session keeps its wires as the router left
# them: extraction in the ECO's own session dropped the router's patches.
# EXTRACT_ODB in, EXTRACT_SPEF out.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
