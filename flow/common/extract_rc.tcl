# Extraction as sign-off does it
#
# Sign-off sets each cut layer's resistance as the technology LEF gives it,
# and times the slow corner with the rules' maximum capacitance and the fast
# one with their minimum, 12% over and under the nominal (its SPEF headers:
# C_UNIT 1.12 and 0.88 PF). The platform's rules have one process corner,
# so a corner's SPEF is the nominal one with its unit of capacitance changed.
set ::corner_cap_unit {slow 1.12 typ 1 fast 0.88}

proc extract_nominal {spef} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
}

proc write_corner_spef {nominal spef corner} {
    set unit [dict get $::corner_cap_unit $corner]
    set in [open $nominal]
    set out [open $spef w]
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
        file delete $spef
        error "no '*C_UNIT 1 PF' line in $nominal"
    }
}
