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

# A diode on net at (x, y) in database units, unless one of the diodes in
# the list that diodes_var names stands within reach of it; the new one
# joins that list. Returns 1 where one was added; its name is prefix_N.
proc diode_near {net x y prefix reach diodes_var} {
    upvar $diodes_var diodes
    set block [ord::get_db_block]
    foreach location $diodes {
        if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} {
            return 0
        }
    }
    while {[$block findInst ${prefix}_$::edge_diodes::next] ne "NULL"} {
        incr ::edge_diodes::next
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] \
        ${prefix}_$::edge_diodes::next]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [list $x $y]
    return 1
}

# The locations of the diodes on net
proc net_diodes {net} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} {
            lappend diodes [[$iterm getInst] getLocation]
        }
    }
    return $diodes
}

# A diode beside every input of a standard cell on net, unless a diode on
# the net already stands within reach um of it. The diodes are placed at
# their loads, which should be legal already, and need a detailed_placement
# and a global_connect after. Returns the number added; their names are
# prefix_N.
proc diodes_beside_loads {net prefix {reach 10.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set diodes [net_diodes $net]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $master && [$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            lappend loads $inst
        }
    }
    set added 0
    foreach load $loads {
        lassign [$load getLocation] x y
        incr added [diode_near $net $x $y $prefix $reach diodes]
    }
    return $added
}

# The partition's side of the edge: one diode for each signal input, in the
# row nearest to its pin, placed and fixed before global placement so that
# the cells there cannot push it away. The top's wire comes in at the pin,
# and a diode joined to the pin's own metal protects every gate on the net
# from it. In c10 the diodes stood beside the loads alone, and three hold
# buffers on input nets, whose diodes legalization had moved 11 to 22 um
# away in the crowded rows under the pins, stood over the stricter deck's
# ratio in the merged top (up to 354 on Metal2). Placed after the tree and
# legalized, diodes at the pins ended 40 to 70 um from them.
# Outputs get none: the partition has no gate on an output's net, whose
# driver is its port buffer, and with a diode there repair took 69 output
# buffers out (c11), which sign-off's port_buffers check failed. Ports in
# skip (the clock inputs) get none either: the tree builder's latency
# balancing crashed on a diode on a clock port's net (signal 11 in
# LatencyBalancer::buildGraph); their root buffers get one beside them in
# the route stage instead.
# Returns the number placed; their names are pin_diode_N.
proc place_pin_diodes {{skip {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        lappend rows $row
    }
    set taken {}
    set placed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"
            || [$bterm getName] in $skip} {
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        # rows by distance from the pin
        set near {}
        foreach row $rows {
            set b [$row getBBox]
            set dx [expr {$px < [$b xMin] ? [$b xMin] - $px : ($px > [$b xMax] ? $px - [$b xMax] : 0)}]
            set dy [expr {$py < [$b yMin] ? [$b yMin] - $py : ($py > [$b yMax] ? $py - [$b yMax] : 0)}]
            lappend near [list [expr {$dx + $dy}] $row]
        }
        set spot ""
        foreach entry [lrange [lsort -integer -index 0 $near] 0 5] {
            set row [lindex $entry 1]
            set b [$row getBBox]
            set site [[$row getSite] getWidth]
            set x0 [expr {min(max($px - $width / 2, [$b xMin]), [$b xMax] - $width)}]
            set x0 [expr {[$b xMin] + ($x0 - [$b xMin]) / $site * $site}]
            # nearest free place in the row, stepping a site at a time
            for {set step 0} {$step < 20 && $spot eq ""} {incr step} {
                foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
                    if {$x < [$b xMin] || $x + $width > [$b xMax]} {
                        continue
                    }
                    set free 1
                    foreach other [dict get [dict merge [dict create [$b yMin] {}] $taken] [$b yMin]] {
                        if {$x < [lindex $other 1] && [lindex $other 0] < $x + $width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set spot [list $x [$b yMin] [$row getOrient]]
                        break
                    }
                }
            }
            if {$spot ne ""} {
                break
            }
        }
        if {$spot eq ""} {
            error "pin diodes: no free place near [$bterm getName]"
        }
        lassign $spot x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set diode [odb::dbInst_create $block $master pin_diode_$placed]
        [$diode findITerm A] connect $net
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        incr placed
    }
    return $placed
}

# buffer_ports and repair move a port's loads behind new buffers, and a pin
# diode with them (265 of 269 on c10's netlist; on scan_en behind its whole
# fanout tree, and on an output behind a repair buffer beside the port's
# buffer). Each pin diode that is off its port's net goes back to it: the
# port net found among the nets that buffers (sg13g2_buf_*, sg13g2_dlygate*)
# join to the diode's net, in either direction, at most twelve buffers away.
# Returns the number moved; fails on a diode that finds no port that way.
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}
proc pin_diode_port_net {net} {
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                set cell [$iterm getInst]
                if {![is_buffer $cell]} {
                    continue
                }
                foreach other [$cell getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}
                        || [dict exists $seen [$other_net getName]]} {
                        continue
                    }
                    dict set seen [$other_net getName] 1
                    if {[llength [$other_net getBTerms]] > 0} {
                        return $other_net
                    }
                    lappend next $other_net
                }
            }
        }
        set front $next
    }
    return ""
}
proc reconnect_pin_diodes {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match pin_diode_* [$inst getName]]} {
            continue
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set target [pin_diode_port_net $net]
        if {$target eq ""} {
            error "pin diodes: [$inst getName] on [$net getName] finds no port net"
        }
        $pin disconnect
        $pin connect $target
        incr moved
    }
    return $moved
}

# The largest distance from a port's pin to its pin diode, for the log
proc pin_diode_reach {} {
    set block [ord::get_db_block]
    set worst 0
    set name ""
    foreach inst [$block getInsts] {
        if {![string match pin_diode_* [$inst getName]]} {
            continue
        }
        set pin [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
        if {$pin eq ""} {
            error "pin diodes: [$inst getName] is off its port's net"
        }
        set box [$pin getBBox]
        set cell [$inst getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
            + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance > $worst} {
            set worst $distance
            set name [$pin getName]
        }
    }
    return [format "%.2f um (%s)" [expr {$worst / double([$block getDbUnitsPerMicron])}] $name]
}
