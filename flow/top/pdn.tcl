# Power grid of the top: Metal1 rails and TopMetal1 straps, nothing above
source [file dirname [info script]]/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set strap_layer [$tech findLayer $supply_layer]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partitions: each TopMetal1 supply pin is continued by a strap of the top
# from the south edge of the partition to the north edge of the die, so the
# spine above a partition takes the partition's own strap pattern. These
# straps are pins of the top, like the others, for the chip's grid above.
set die_top [[$block getDieArea] yMax]

proc pin_boxes {inst net} {
    global strap_layer
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {$layer eq $strap_layer} {
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $boxes
}

# The partition's abstract must leave TopMetal1 open over its supply pins,
# or these straps lie in its obstruction.
set master [[lindex [macros brx_carrier] 0] getMaster]
foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $strap_layer} {
        utl::warn FLW 11 "brx_carrier has a TopMetal1 obstruction, which the straps over its supply pins enter"
        break
    }
}

foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set joined 0
    foreach inst [macros brx_carrier] {
        foreach box [pin_boxes $inst $net] {
            lassign $box x1 y1 x2 y2
            odb::dbSBox_create $wire $strap_layer $x1 $y1 $x2 $die_top STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $strap_layer $x1 $y1 $x2 $die_top
            $pin setPlacementStatus FIRM
            incr joined
        }
    }
    puts "pdn: [$net getName] joined to $joined partition stripes"
    if {$joined == 0} {
        utl::error FLW 10 "no TopMetal1 supply pin of [$net getName] found on the partitions"
    }
}

# The regular straps keep out of those columns while the grid is built.
set fences {}
foreach inst [macros brx_carrier] {
    set box [$inst getBBox]
    lappend fences [odb::dbObstruction_create $block $strap_layer \
        [$box xMin] [$box yMin] [$box xMax] $die_top]
}

# Rails, straps, and the vias from the rails to every strap of the net
define_pdn_grid -name top -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer $supply_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid top -layers [list Metal1 $supply_layer]

# Frame-store SRAMs: their Metal4 supply pins, upright in the macro and lying
# east-west once it stands on end, meet the straps through Metal5.
define_pdn_grid -macro -cells $sram -name frame_store -grid_over_boundary
# Two rows of cuts a crossing keep the Metal5 pads low, since FS0 and FS3
# reach the band on Metal5 straight over their neighbours.
add_pdn_connect -grid frame_store -layers [list Metal4 $supply_layer] -max_rows 2

pdngen

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

# Cells are not placed yet, so only the grid and the macros are judged here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
