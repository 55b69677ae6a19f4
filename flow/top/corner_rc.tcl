# The top's wire model at each corner. layer_rc.tcl holds the fit to the
# nominal extraction; sign-off times the slow corner with the rules' maximum
# capacitance and the fast one with their minimum, 12% over and under the
# nominal (its SPEF headers: C_UNIT 1.12 and 0.88 PF, R_UNIT 1 OHM). Each
# set_layer_rc of the fitted file is applied to every corner, with the
# capacitance scaled so; resistance stays nominal, as there.
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# corners: those that the caller has defined (all three by default)
proc source_corner_rc {file {corners {slow typ fast}}} {
    set ::corner_rc_corners $corners
    rename ::set_layer_rc ::set_layer_rc_nominal
    proc ::set_layer_rc {args} {
        foreach {corner scale} $::corner_cap_scale {
            if {$corner ni $::corner_rc_corners} {
                continue
            }
            set scaled {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                lappend scaled $word
                if {$word eq "-capacitance"} {
                    incr index
                    lappend scaled [expr {[lindex $args $index] * $scale}]
                }
            }
            ::set_layer_rc_nominal -corner $corner {*}$scaled
        }
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    rename ::set_layer_rc ""
    rename ::set_layer_rc_nominal ::set_layer_rc
    if {$failed} {
        error $message
    }
}
