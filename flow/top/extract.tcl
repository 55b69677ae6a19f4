# Extraction of a saved top database with the platform's rules, in a session
# of its own, so that the ECO's session keeps its wires as the router left
# them: extraction in the ECO's own session dropped the router's patches.
# EXTRACT_ODB in; EXTRACT_SPEF (nominal), and beside it the slow and fast
# corners' SPEF (.slow.spef, .fast.spef) out.
#
# Sign-off's extraction sets each cut layer's resistance as the technology
# LEF gives it, and times the slow corner with the rules' maximum
# capacitance and the fast one with their minimum, 12% over and under the
# nominal (its SPEF headers: C_UNIT 1.12 and 0.88 PF). The same is done
# here: the ECO's own count of the nets over 300 fF at the slow corner read
# about 10% lighter than sign-off's in t18 and t19.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_ODB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(EXTRACT_SPEF)
write_spef $spef

# The corners' copies differ from the nominal SPEF in the unit of
# capacitance alone.
foreach {corner unit} {slow 1.12 fast 0.88} {
    set in [open $spef]
    set out [open [file rootname $spef].$corner.spef w]
    set found 0
    while {!$found && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF$} $line]} {
            set line "*C_UNIT $unit PF"
            set found 1
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "extract: no '*C_UNIT 1 PF' line in $spef"
    }
}
