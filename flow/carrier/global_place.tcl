# Global placement and scan stitching

source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_floorplan.odb
read_sdc $::env(CARRIER_SDC)
set_carrier_rc

# A fixed diode at each signal input's pin, before the cells take the rows
# there (flow/common/edge_diodes.tcl), except at the clock inputs
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
puts "clock ports without a pin diode: [lsort -unique $clock_ports]"
puts "pin diodes: [place_pin_diodes $clock_ports]"
global_connect

global_placement -timing_driven -routability_driven -density 0.62
write_db $build/3_1_global_place.odb

source [file join [file dirname [info script]] scan_stitch.tcl]
carrier_stitch_scan 4 30.0
write_db $build/3_2_scan.odb
