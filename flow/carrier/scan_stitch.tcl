# Scan chains stitched by location, with lockup latches between the clock trees

# Follow a clock pin back through buffers, inverters and clock gates to the rx
# clock mux or to the core_clk port. Gives the tree and the active edge.
proc scan_clock_domain {iterm} {
    set net [$iterm getNet]
    set edge rise
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return "core $edge"
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_mux2_2" && [string match */u_cell [$inst getName]]} {
            return "rx $edge"
        }
        if {[string match sg13g2_inv_* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock root found for [[$iterm getInst] getName]"
}

proc scan_good_end {inst} {
    if {[string match */stage1* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_place_beside {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc carrier_stitch_scan {chain_count band_height} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int($band_height * $dbu)}]

    # scan cells by tree and edge, each with its band and position
    set cells [dict create {rx fall} {} {rx rise} {} {core fall} {} {core rise} {}]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        # bands alternate direction, the first running east to west
        set key [expr {$row % 2 ? $x : -$x}]
        dict lappend cells [scan_clock_domain [$inst findITerm CLK]] [list $row $key $inst]
    }

    # A falling-edge cell after a rising-edge one on the same clock would take
    # the same bit in the same cycle, so falling-edge cells open a chain. The rx
    # cells lie at the south end of the column, so they open the order, and the
    # core cells follow band by band from the south.
    if {[llength [dict get $cells {core fall}]]} {
        error "falling-edge core cells have no place in the chain order"
    }
    set order {}
    foreach group {{rx fall} {rx rise} {core rise}} {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $cells $group]]] {
            lappend order [list [lindex $entry 2] [lindex $group 0]]
        }
    }

    # Cut into equal chains. A chain never ends on a synchronizer's first stage,
    # nor on a boundary register, whose output would then carry the scan port's
    # load as well as its own.
    set total [llength $order]
    set last_good [expr {$total - 1}]
    while {![scan_good_end [lindex $order $last_good 0]]} {
        incr last_good -1
    }
    set order [concat [lreplace $order $last_good $last_good] [list [lindex $order $last_good]]]
    set starts {0}
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        set cut [expr {$chain * $total / $chain_count}]
        while {![scan_good_end [lindex $order [expr {$cut - 1}] 0]]} {
            incr cut
        }
        lappend starts $cut
    }
    lappend starts $total

    set scan_en [[$block findBTerm scan_en] getNet]
    set latch_master [$db findMaster sg13g2_dllrq_1]
    set tie_master [$db findMaster sg13g2_tiehi]
    set lockups 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [lindex $starts $chain]
        set last [expr {[lindex $starts [expr {$chain + 1}]] - 1}]
        set previous NULL
        set previous_domain ""
        for {set index $first} {$index <= $last} {incr index} {
            lassign [lindex $order $index] inst domain
            [$inst findITerm SCE] connect $scan_en
            if {$previous eq "NULL"} {
                set port [$block findBTerm "scan_in\[$chain\]"]
                set source [$port getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
                    $port connect $source
                }
            } else {
                set source [scan_net_of [$previous findITerm Q] "[$previous getName]_scan_q"]
            }
            if {$previous ne "NULL" && $domain ne $previous_domain} {
                # The lockup latch is open while the launching tree's clock is
                # low, so the next tree may capture up to half a period late.
                set name scan_lockup_$lockups
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                set high [odb::dbNet_create $block ${name}_high]
                set out [odb::dbNet_create $block ${name}_q]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $out
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                scan_place_beside $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                scan_place_beside $tie [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                set source $out
                incr lockups
            }
            [$inst findITerm SCD] connect $source
            set previous $inst
            set previous_domain $domain
        }

        # The RTL ties scan_out low; the port moves to the last cell's output.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect [scan_net_of [$previous findITerm Q] "[$previous getName]_scan_q"]
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
        puts [format "scan chain %d: %d cells, from %s to %s" $chain [expr {$last - $first + 1}] \
            [[lindex $order $first 0] getName] [$previous getName]]
    }
    puts "scan: $total cells in $chain_count chains, $lockups lockup latches"
}

# Walk each chain from its scan input, through buffers and lockup latches, and
# report its length, its clock changes and its last cell.
proc scan_next_load {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return [list cell $inst]
            } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                return [list latch $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

proc carrier_trace_scan {chain_count} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set latches 0
        set domains {}
        set last ""
        while {1} {
            lassign [scan_next_load $net] kind object
            if {$kind eq "cell"} {
                incr length
                set domain [scan_clock_domain [$object findITerm CLK]]
                if {[lindex $domains end] ne $domain} {
                    lappend domains $domain
                }
                set last [$object getName]
                set net [[$object findITerm Q] getNet]
            } elseif {$kind eq "latch"} {
                incr latches
                set net [[$object findITerm Q] getNet]
            } elseif {$kind eq "port"} {
                break
            } else {
                error "scan chain $chain is broken after $last"
            }
        }
        puts [format "chain %d: %d cells, %d lockup latches, trees %s, ends on %s" \
            $chain $length $latches [join [lmap d $domains {join $d -}] " > "] $last]
    }
}
