# Scan stitching of the top's own chains, by location after global placement
source [file dirname [info script]]/setup.tcl
load_stage global_place

set block [ord::get_db_block]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The tree a flop's clock comes from: back through buffers, inverters and
# clock gates to a port or to a clock mux.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq ""} {
            return [$net getName]
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [$cell getName]
        }
    }
}

# Scan flops of the top, grouped by clock tree
set trees {}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    dict lappend trees [clock_tree $inst] $inst
    incr flops
}
dict for {tree members} $trees {
    puts "scan: tree $tree holds [llength $members] flops"
}

# A synchronizer's first stage is stitched straight into its second, so its
# output feeds nothing but that flop and no chain can end on it.
proc units {members} {
    global block
    set paired {}
    foreach inst $members {
        set name [$inst getName]
        if {[string first stage1 $name] < 0} {
            continue
        }
        set second [$block findInst [string map {stage1 stage2} $name]]
        if {$second ne "NULL" && $second in $members} {
            dict set paired $inst $second
        }
    }
    set seconds [dict values $paired]
    set result {}
    foreach inst $members {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $paired $inst]} {
            lappend result [list $inst [dict get $paired $inst]]
        } else {
            lappend result [list $inst]
        }
    }
    return $result
}

# Serpentine over columns of the die, west to east
set column 60.0
proc order {units} {
    global column
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set strip [expr {int([um $x] / $column)}]
        set height [expr {$strip % 2 == 0 ? $y : -$y}]
        lappend keyed [list $strip $height $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $item 2
    }]
}

# Trees go one after the other, the smaller first, so that the chains change
# tree as seldom as possible.
set sequence {}
foreach tree [lsort -command {apply {{a b} {
    expr {[llength [dict get $::trees $a]] - [llength [dict get $::trees $b]]}
}}} [dict keys $trees]] {
    foreach unit [order [units [dict get $trees $tree]]] {
        lappend sequence [list $tree $unit]
    }
}

# Cut into chains of equal length, at unit boundaries
set chains {}
set chain {}
set length 0
set done 0
set chain_index 0
foreach item $sequence {
    set size [llength [lindex $item 1]]
    set target [expr {double($flops) * ($chain_index + 1) / $scan_chains}]
    if {$chain_index < $scan_chains - 1 && $done + $size / 2.0 > $target && [llength $chain] > 0} {
        lappend chains $chain
        set chain {}
        incr chain_index
    }
    lappend chain $item
    incr done $size
}
lappend chains $chain

# Stitch
set scan_enable [port_net scan_en]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
set index 0
foreach chain $chains {
    set port [expr {$scan_first_port + $index}]
    set previous_net [port_net "scan_in\[$port\]"]
    set previous_tree ""
    set previous_inst ""
    set count 0
    foreach item $chain {
        lassign $item tree unit
        foreach inst $unit {
            # lockup latch, open while the launching clock is low
            if {$previous_tree ne "" && $tree ne $previous_tree} {
                set name "scan_lockup_$lockups"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                set tie_net [odb::dbNet_create $block "${name}_high"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                set previous_net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $previous_net
                lassign [$previous_inst getLocation] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                incr lockups
            }
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous_net
            set previous_net [pin_net $inst Q]
            set previous_tree $tree
            set previous_inst $inst
            incr count
        }
    }

    # The port's tie-off from the RTL gives way to the chain's last flop.
    set out_net [port_net "scan_out\[$port\]"]
    set source [driver $out_net]
    while {$source ne "" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        set out_net [[[$source getInst] findITerm A] getNet]
        set source [driver $out_net]
    }
    if {$source ne ""} {
        if {![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            utl::error FLW 20 "scan_out\[$port\] is driven by [[$source getInst] getName], not by a tie-off"
        }
        odb::dbInst_destroy [$source getInst]
    }
    foreach iterm [$out_net getITerms] {
        $iterm disconnect
        $iterm connect $previous_net
    }
    foreach bterm [$out_net getBTerms] {
        $bterm disconnect
        $bterm connect $previous_net
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }

    puts "scan: chain $index from scan_in\[$port\] to scan_out\[$port\], $count flops"
    incr index
}
puts "scan: $flops flops in [llength $chains] chains, $lockups lockup latches"

# chain order for the shift simulation
set listing [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
    foreach item $chain {
        foreach inst [lindex $item 1] {
            puts $listing "[expr {$scan_first_port + $index}] [lindex $item 0] [$inst getName]"
        }
    }
    incr index
}
close $listing

save_stage scan
