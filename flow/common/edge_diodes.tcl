# Antenna diodes on the nets that cross a partition's edge
#
# The partition's abstract carries no antenna figures, so neither level's
# check_antennas sees the wire on the other side of the edge, and the kit's
# deck counts a driver that only a higher metal joins as protection. In the
# merged GDS a gate on such a net can then stand on the wires of both
# levels without a diode. Each level puts a diode beside every gate of its
# own on those nets: the partition for its ports, the top for the nets on a
# partition's pins.

namespace eval edge_diodes {
    variable next 0
}

# A diode beside every input of a standard cell on net, unless a diode on
# the net already stands within reach um of it. The diodes are placed at
# their loads, which must be legal already, and need a detailed_placement
# and a global_connect after. A diode that legalization moves past reach
# gets a second one in the next call. Returns the number added; their names
# are prefix_N. The reach was 10 um in c10 and t26; at 11 um a diode left
# on a port net by a load that a hold buffer then replaced did not protect
# the buffer.
proc diodes_beside_loads {net prefix {reach 5.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set diodes {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $master} {
            lappend diodes [$inst getLocation]
        } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            lappend loads $inst
        }
    }
    set added 0
    foreach load $loads {
        lassign [$load getLocation] x y
        set covered 0
        foreach location $diodes {
            if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        while {[$block findInst ${prefix}_$::edge_diodes::next] ne "NULL"} {
            incr ::edge_diodes::next
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$::edge_diodes::next]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list $x $y]
        incr added
    }
    return $added
}
