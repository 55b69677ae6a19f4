# Antenna ECO on the clock ECO's database: a diode at each partition input
# pin whose first gate inside the partition is not protected on Metal2
#
# The partition puts a diode in the row nearest each input pin
# (place_pin_diodes in flow/common/edge_diodes.tcl), but the router may join
# it to the pin through Metal3, while a hold buffer right under the pin
# takes its input on the pin's own Metal2. The partition's own GDS shows
# nothing, since its Metal2 there is 4 to 57 um long. In the merged GDS of
# t37 the top's Metal2 from the pin up to the spine adds to it: the
# stricter antenna deck read 351.8 on Metal2 at u_carrier0's tb_time[18]
# (174.7 um of the top's Metal2 on the pin) and 300.9 at u_carrier1's
# reg_wdata[21] (147.5 um), against the limit of 200. check_antennas sees
# neither, as the partition's abstract has no antenna figures.
#
# The pins are found in the partition's routed database: an input whose
# Metal2 island (the Metal2 joined to the pin on Metal2) carries a Via1
# into a gate and none into a diode. On c21 they are dly_target[14],
# dly_target[16], dly_target[17], dly_target[19], reg_wdata[1],
# reg_wdata[15], rx_data[14] and tb_time[29], with 9.78 to 56.34 um of
# the partition's Metal2. On each partition copy, such a pin gets a fixed
# diode in the top's free site nearest to it, and its net is routed again.
# After the route the stage checks that each new diode stands on the pin's
# Metal2 island. Where the router joined it through Metal3 instead, a
# second diode goes where the island's longest vertical run of the top's
# Metal2 crosses a row, its input under the run, and the net is routed
# again. The stage fails where a pin still has no diode on its island,
# unless the top's Metal2 on the pin is under 40 um. With the partition's
# own 56.34 um at most, a hold buffer's input (0.107 um2 of gate, from the
# ratio of 351.8 on 188.7 um of 0.2 um wire) then stays under 180.
set ::eco_from eco_clock
set ::eco_to eco_antenna
set ::eco_rounds 0
source [file dirname [info script]]/eco.tcl

# Path segments {layer x0 y0 x1 y1} and vias {name x y} of a net's wire,
# in database units
proc wire_items {net} {
    set items {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [lindex $last 0] eq $layer} {
                lappend items [list $layer {*}[lrange $last 1 2] {*}$point]
            }
            set last [list $layer {*}$point]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$last eq ""} {
                error "antenna ECO: a via without a point on [$net getName]"
            }
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getName] : [[$decoder getTechVia] getName]}]
            lappend items [list $via {*}[lrange $last 1 2]]
            set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
        }
    }
    return $items
}

# Whether two boxes {x0 y0 x1 y1}, each grown by margin, overlap
proc boxes_touch {a b margin} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax0, $ax1) - $margin <= max($bx0, $bx1) + $margin
        && min($bx0, $bx1) - $margin <= max($ax0, $ax1) + $margin
        && min($ay0, $ay1) - $margin <= max($by0, $by1) + $margin
        && min($by0, $by1) - $margin <= max($ay0, $ay1) + $margin}]
}

# The Metal2 island of a pin: its length in um, its segments, and the
# points of the Via1s on it. The margin (0.1 um, half the wire's width)
# joins segments that meet at their centre lines.
proc metal2_island {net box} {
    set segments {}
    set vias {}
    foreach item [wire_items $net] {
        if {[lindex $item 0] eq "Metal2" && [llength $item] == 5} {
            lappend segments [lrange $item 1 4]
        } elseif {[string match Via1* [lindex $item 0]]} {
            lappend vias [lrange $item 1 2]
        }
    }
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set island {}
    set rest {}
    foreach segment $segments {
        if {[boxes_touch $segment $pin 100]} {
            lappend island $segment
        } else {
            lappend rest $segment
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        set left {}
        foreach segment $rest {
            set joined 0
            foreach other $island {
                if {[boxes_touch $segment $other 100]} {
                    set joined 1
                    break
                }
            }
            if {$joined} {
                lappend island $segment
                set grown 1
            } else {
                lappend left $segment
            }
        }
        set rest $left
    }
    set length 0
    foreach segment $island {
        lassign $segment x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set on {}
    foreach via $vias {
        foreach segment $island {
            if {[boxes_touch [list {*}$via {*}$via] $segment 100]} {
                lappend on $via
                break
            }
        }
    }
    return [list [expr {$length / 1000.0}] $island $on]
}

# The instances of net whose box holds one of the points, diodes and
# gates apart
proc cells_at {net points diode_master} {
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        foreach point $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                if {[$inst getMaster] eq $diode_master} {
                    lappend diodes [$inst getName]
                } elseif {[$iterm isInputSignal]} {
                    lappend gates [$inst getName]
                }
                break
            }
        }
    }
    return [list [lsort -unique $diodes] [lsort -unique $gates]]
}

# Input pins of the partition whose Metal2 island reaches a gate and no
# diode, from its routed database
proc unprotected_partition_inputs {odb_file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb_file
    set block [[$db getChip] getBlock]
    set diode [$db findMaster sg13g2_antennanp]
    set inputs 0
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr inputs
        lassign [metal2_island $net [$bterm getBBox]] length island vias
        lassign [cells_at $net $vias $diode] diodes gates
        if {[llength $gates] && ![llength $diodes]} {
            lappend found [$bterm getName]
            puts [format "antenna ECO: partition input %s, %.2f um of Metal2 to %s, no diode on it" \
                [$bterm getName] $length [join $gates {, }]]
        }
    }
    odb::dbDatabase_destroy $db
    if {$inputs == 0} {
        error "antenna ECO: no input pin read from $odb_file"
    }
    puts "antenna ECO: [llength $found] of $inputs partition inputs without a diode on their Metal2"
    return $found
}

set partition_odb [file join [file dirname $::env(CARRIER_LEF)] final.odb]
set unprotected [unprotected_partition_inputs $partition_odb]

# The partition pins to protect, as the top's ITerms
set ::partition_pin_inputs {}
foreach inst [macros brx_carrier] {
    foreach name $unprotected {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna ECO: [$inst getName] has no net on $name"
        }
        lassign [metal2_island [$iterm getNet] [$iterm getBBox]] length
        puts [format "antenna ECO: %s/%s, %.2f um of the top's Metal2 on the pin" [$inst getName] $name $length]
        lappend ::partition_pin_inputs $iterm
    }
}

# sram_pin_diodes (setup.tcl) places a fixed diode in the free site nearest
# each pin that sram_pin_inputs lists, outside every cell and block, unless
# net_sram_diodes names one within 30 um. Here both procs name the
# partition pins and their diodes instead, and the new diodes are named
# partition_pin_diode_N after.
set snapshot [begin_eco_round]
rename sram_pin_inputs sram_pin_inputs_of_srams
rename net_sram_diodes net_sram_diodes_of_srams
proc sram_pin_inputs {} {
    return $::partition_pin_inputs
}
proc net_sram_diodes {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[string match partition_pin_diode_* [[$iterm getInst] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
set added [sram_pin_diodes]
rename sram_pin_inputs {}
rename net_sram_diodes {}
rename sram_pin_inputs_of_srams sram_pin_inputs
rename net_sram_diodes_of_srams net_sram_diodes
set before [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
set new_diodes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set name [string map {sram_diode_ partition_pin_diode_} [$inst getName]]
        $inst rename $name
        lappend new_diodes $name
    }
}
if {[llength $new_diodes] != $added} {
    error "antenna ECO: $added diodes placed, [llength $new_diodes] new cells found"
}
puts "antenna ECO: $added diodes at partition input pins: [join $new_diodes {, }]"
finish_eco_round $snapshot "antenna ECO"

# The pins whose island carries no diode and 40 um or more of the top's
# Metal2, as {iterm length island}
proc unjoined_partition_pins {} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set found {}
    foreach iterm $::partition_pin_inputs {
        set net [$iterm getNet]
        lassign [metal2_island $net [$iterm getBBox]] length island vias
        lassign [cells_at $net $vias $diode_master] diodes gates
        if {![llength $diodes] && $length >= 40.0} {
            lappend found [list $iterm $length $island]
        }
    }
    return $found
}

# A fixed diode in a free site whose input (Metal1 from 0.38 to 1.05 um
# of the cell's left edge) lies under a vertical Metal2 segment of the
# island, in a row that the segment crosses whole, nearest the pin.
# Returns the diode's name.
proc diode_under_island {iterm island} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach segment $island {
        lassign $segment x0 y0 x1 y1
        if {$x0 != $x1} {
            continue
        }
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        foreach row [$block getRows] {
            set b [$row getBBox]
            if {[$b yMin] < $low || [$b yMax] > $high || $x0 < [$b xMin] || $x0 > [$b xMax]} {
                continue
            }
            set site [[$row getSite] getWidth]
            # sites whose input covers the segment's centre line
            set first [expr {[$b xMin] + int(ceil(($x0 - [dbu 1.05] - [$b xMin]) / double($site))) * $site}]
            for {set x $first} {$x + [dbu 0.38] <= $x0} {incr x $site} {
                if {$x < [$b xMin] || $x + $width > [$b xMax]} {
                    continue
                }
                set box [list $x [$b yMin] [expr {$x + $width}] [$b yMax]]
                set free 1
                foreach inst [$block getInsts] {
                    set c [$inst getBBox]
                    if {[$c xMin] < [lindex $box 2] && [lindex $box 0] < [$c xMax]
                        && [$c yMin] < [lindex $box 3] && [lindex $box 1] < [$c yMax]} {
                        set free 0
                        break
                    }
                }
                foreach blockage [$block getBlockages] {
                    set c [$blockage getBBox]
                    if {$free && [$c xMin] < [lindex $box 2] && [lindex $box 0] < [$c xMax]
                        && [$c yMin] < [lindex $box 3] && [lindex $box 1] < [$c yMax]} {
                        set free 0
                    }
                }
                if {!$free} {
                    continue
                }
                set distance [expr {abs($x - $px) + abs([$b yMin] - $py)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x [$b yMin] [$row getOrient]]
                }
            }
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
        error "antenna ECO: no free site under the top's Metal2 on $name"
    }
    lassign $best distance x y orient
    set index 0
    while {[$block findInst partition_pin_diode_$index] ne "NULL"} {
        incr index
    }
    set diode [odb::dbInst_create $block $master partition_pin_diode_$index]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    puts [format "antenna ECO: %s, diode %s at (%.2f, %.2f) under the top's Metal2" \
        $name [$diode getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return [$diode getName]
}

# Up to two rounds of a second diode under the island, each routed again
set second_rounds 0
set unjoined_pins [unjoined_partition_pins]
while {[llength $unjoined_pins] && $second_rounds < 2} {
    incr second_rounds
    set snapshot [begin_eco_round]
    foreach entry $unjoined_pins {
        lassign $entry iterm length island
        puts [format "antenna ECO: %s/%s, %.2f um of the top's Metal2 and no diode on it after the route" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $length]
        lappend new_diodes [diode_under_island $iterm $island]
        incr added
    }
    finish_eco_round $snapshot "antenna ECO, diodes under the island"
    set unjoined_pins [unjoined_partition_pins]
}

# Misses after the round, on its extraction, get the first ECO's rounds:
# splits and repair, and the last round repairs timing alone. In the first
# attempt the rerouted nets of two partition inputs read 0.31 and 0.32 pF,
# over the limit of 0.30, and repair of timing alone left them.
set misses [eco_misses]
set rounds 0
while {[llength $misses] && $rounds < 3} {
    incr rounds
    set split [expr {$rounds < 3}]
    set snapshot [begin_eco_round]
    reattach_stranded_diodes
    if {$split} {
        buffer_partition_outputs 0.270
    }
    repair_clock_pin_slew extracted
    repair_design_all -slew_margin 20 -cap_margin 20
    if {$split} {
        split_capacitance_misses 0.270
    }
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.1
    finish_eco_round $snapshot "antenna ECO repair"
    set misses [eco_misses]
}

# Each pin's island after the last route, and the diode on it
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set lines {}
set unjoined 0
foreach iterm $::partition_pin_inputs {
    set net [$iterm getNet]
    lassign [metal2_island $net [$iterm getBBox]] length island vias
    lassign [cells_at $net $vias $diode_master] diodes gates
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[llength $diodes]} {
        lappend lines [format "%-28s %7.2f um of Metal2, diode %s" $name $length [join $diodes {, }]]
    } elseif {$length < 40.0} {
        lappend lines [format "%-28s %7.2f um of Metal2, no diode needed" $name $length]
    } else {
        lappend lines [format "%-28s %7.2f um of Metal2, no diode on it" $name $length]
        incr unjoined
    }
}
foreach line $lines {
    puts "antenna ECO: $line"
}

write_eco_report [list "Antenna ECO: $added diodes at partition input pins ($second_rounds rounds of diodes under an island), then $rounds ECO rounds" \
    {*}$lines \
    "after the ECO: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"]
if {$unjoined} {
    error "antenna ECO: $unjoined pins without a diode on their Metal2 island"
}
