# Extraction of a saved top database with the platform's rules, in a session
# of its own, so that the ECO's session keeps its wires as the router left
# them: extraction in the ECO's own session dropped the router's patches.
# EXTRACT_ODB in; EXTRACT_SPEF (nominal), and beside it the slow and fast
# corners' SPEF (.slow.spef, .fast.spef) out.
#
# Sign-off's corner RC, as flow/common/extract_rc.tcl gives it: the ECO's
# own count of the nets over 300 fF at the slow corner read about 10%
# lighter than sign-off's in t18 and t19 on nominal wires.
source [file dirname [info script]]/../common/extract_rc.tcl
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
set spef $::env(EXTRACT_SPEF)
extract_nominal $spef
foreach corner {slow fast} {
    write_corner_spef $spef [file rootname $spef].$corner.spef $corner
}
