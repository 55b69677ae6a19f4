# Floorplan and scan targets on a placed database and its flow's settings.
#
# usage: CHECK_LEVEL=brx|brx_carrier CHECK_ODB=placed.odb CHECK_SETTINGS=file \
#        openroad -no_init -exit scripts/check_floorplan.tcl
#
# The settings are a Tcl file of set commands or a make file of exports. The
# partition's utilization must lie within 2 points of 52%, counted as
# standard-cell area over the core less the SRAMs and their halos.

set level $::env(CHECK_LEVEL)
set settings_file $::env(CHECK_SETTINGS)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "ok: $message"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Settings
set settings {}
set text [read [open $settings_file]]
foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]
        || [regexp {^\s*set\s+(\w+)\s+(.*?)\s*$} $line -> name value]} {
        dict set settings [string tolower $name] [string trim $value "{}\""]
    }
}

proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

proc layer_index {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

set metal1 [layer_index Metal1]
set metal5 [layer_index Metal5]
set top_metal2 [$tech findLayer TopMetal2]

# Routing layers: signals on Metal1 to Metal5, nothing on TopMetal2
set before $failures
foreach key {min_routing_layer max_routing_layer} {
    set value [setting $key]
    if {$value ne "" && ([layer_index $value] < $metal1 || [layer_index $value] > $metal5)} {
        fail "setting $key is $value, outside Metal1 to Metal5"
    }
}
set supply [setting supply_layer]
if {$supply ne "" && $supply ne "TopMetal1"} {
    fail "setting supply_layer is $supply, not TopMetal1"
}
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > $metal5} {
    fail "the database routes signals up to routing level $top_layer, above Metal5"
}

# routing layers of a net's signal wire, its vias by their top layer
proc wire_layers {wire} {
    set layers {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lappend layers [[$shape getTechVia] getTopLayer]
            } else {
                lappend layers [$shape getTechLayer]
            }
        }
    }
    return [lsort -unique $layers]
}

set on_top_metal2 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
                incr on_top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[$layer getRoutingLevel] > $metal5} {
                fail "net [$net getName] has signal wiring above Metal5"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq $top_metal2} {
                incr on_top_metal2
            } elseif {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $metal5} {
                fail "signal pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $top_metal2} {
        incr on_top_metal2
    }
}
if {$on_top_metal2 > 0} {
    fail "$on_top_metal2 shapes on TopMetal2"
}
if {$failures == $before} {
    pass "routing layers"
}

# Macros and keep-outs
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set inst
}]
set halo_setting [setting macro_halo]
if {$halo_setting eq ""} {
    set halo_setting [lindex [setting macro_place_halo] 0]
}
if {$halo_setting eq ""} {
    set halo_setting [setting halo]
}
if {$level eq "brx" && ($halo_setting eq "" || $halo_setting <= 0)} {
    fail "the settings give no macro halo"
}
set before $failures

set halo_boxes {}
foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
        # A keep-out made by cut rows alone: the rows and cells checks below
        # then hold it to the settings' width.
        if {$halo_setting eq "" || $halo_setting <= 0} {
            fail "macro [$inst getName] has no halo, and the settings give none"
            continue
        }
        set width [expr {round($halo_setting * [$block getDbUnitsPerMicron])}]
        lappend halo_boxes [list [$inst getName] \
            [expr {[$box xMin] - $width}] [expr {[$box yMin] - $width}] \
            [expr {[$box xMax] + $width}] [expr {[$box yMax] + $width}]]
        continue
    }
    set widths [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
    if {$halo_setting ne "" && [tcl::mathfunc::min {*}$widths] < $halo_setting - 1e-6} {
        fail "macro [$inst getName] has a halo of [tcl::mathfunc::min {*}$widths] um, less than $halo_setting"
    }
    lappend halo_boxes [list [$inst getName] \
        [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box name bx1 by1 bx2 by2
    return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr intruders
            break
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halo_boxes {
        if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            fail "row [$row getName] runs into the keep-out of [lindex $halo 0]"
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside macro keep-outs"
}
if {$failures == $before} {
    pass "keep-outs around [llength $macros] macros"
}

# Scan chains: from each scan input through SCD and Q, and through lockup
# latches, to a scan output. Buffers and delay cells on the way are followed.
proc next_stage {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                return [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
                return [list latch $inst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

proc chain_length {bterm} {
    set net [$bterm getNet]
    set length 0
    set last ""
    set visited {}
    while {$net ne "NULL"} {
        lassign [next_stage $net] kind item
        switch -- $kind {
            port {
                return [list $length $last $item]
            }
            flop - latch {
                if {$item in $visited} {
                    return [list $length $last ""]
                }
                lappend visited $item
                if {$kind eq "flop"} {
                    incr length
                    set last [$item getName]
                }
                set net [[$item findITerm Q] getNet]
            }
            default {
                return [list $length $last ""]
            }
        }
    }
    return [list $length $last ""]
}

set expected_chains [setting scan_chains]
if {$expected_chains eq ""} {
    set expected_chains 4
}
if {$expected_chains != 4} {
    fail "the settings ask for $expected_chains chains, the specification for 4"
}
set balance [setting scan_balance]
if {$balance ne "" && $balance > 0.10} {
    fail "the settings allow a chain balance of $balance, more than 10%"
}
set first [expr {$level eq "brx" ? 16 : 0}]
set lengths {}
for {set port $first} {$port < $first + 4} {incr port} {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL"} {
        fail "no port scan_in\[$port\]"
        continue
    }
    lassign [chain_length $bterm] length last end
    if {$end ne "scan_out\[$port\]"} {
        fail "chain from scan_in\[$port\] ends at '$end' after $length flops"
    }
    if {[string first stage1 $last] >= 0} {
        fail "chain from scan_in\[$port\] ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
if {[llength $lengths] == 4} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
        fail "chain lengths $lengths are not within 10% of each other"
    } else {
        pass "4 chains of $lengths flops"
    }
}

# Pins: which edge each one is on
set die [$block getDieArea]
proc edge {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return none
    }
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match rx_* $name]} {
        set side south
    } elseif {$level eq "brx_carrier"} {
        set side north
    } elseif {[string match egr_* $name]} {
        set side north
    } else {
        set side west
    }
    if {[edge $bterm] ne $side} {
        fail "pin $name is on the [edge $bterm] side, not $side"
        incr misplaced
    }
}

# Level of its own: macros as designed, channels, utilization
proc center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc by_x {insts} {
    return [lsort -command {apply {{a b} {expr {[center_x $a] - [center_x $b]}}}} $insts]
}

if {$level eq "brx"} {
    set partitions [by_x [lmap inst $macros {
        if {[[$inst getMaster] getName] ne "brx_carrier"} { continue }
        set inst
    }]]
    set srams [by_x [lmap inst $macros {
        if {[[$inst getMaster] getName] eq "brx_carrier"} { continue }
        set inst
    }]]
    if {[llength $partitions] != 4 || [llength $srams] != 4} {
        fail "expected 4 partitions and 4 SRAMs, found [llength $partitions] and [llength $srams]"
    } else {
        set names [lmap inst $partitions { $inst getName }]
        if {$names ne {u_carrier0 u_carrier1 u_carrier2 u_carrier3}} {
            fail "partitions from west to east are $names"
        }
        foreach inst $partitions orient {R0 R0 MY MY} {
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] is [$inst getOrient], not $orient"
            }
        }
        # SRAMs on end with their pins toward the band
        foreach inst $srams orient {R90 R90 R270 R270} {
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] is [$inst getOrient], not $orient"
            }
        }
        set order [by_x [concat $partitions $srams]]
        set kinds [lmap inst $order { expr {[[$inst getMaster] getName] eq "brx_carrier" ? "P" : "S"} }]
        if {$kinds ne {P P S S S S P P}} {
            fail "macros from west to east are $kinds, not two partitions, four SRAMs, two partitions"
        }
        # plain channels between neighbours
        set limit 40.0
        set channel [setting partition_channel]
        if {$channel ne "" && $channel > $limit} {
            fail "the settings give channels of $channel um, more than $limit"
        }
        foreach {west east} [list [lindex $order 0] [lindex $order 1] [lindex $order 1] [lindex $order 2] \
                                  [lindex $order 5] [lindex $order 6] [lindex $order 6] [lindex $order 7]] {
            set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            if {$gap > $limit} {
                fail "channel of $gap um between [$west getName] and [$east getName]"
            }
        }
        # egress above the band, carrier groups under their partitions
        set band_west [[[lindex $srams 1] getBBox] xMax]
        set band_east [[[lindex $srams 2] getBBox] xMin]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[string match egr_* $name] && ($x < $band_west || $x > $band_east)} {
                fail "pin $name is not above the merge band"
            }
            if {[regexp {^rx_\D+(\d)} $name -> index]} {
                set part [[lindex $partitions $index] getBBox]
                if {$x < [$part xMin] || $x > [$part xMax]} {
                    fail "pin $name is not under u_carrier$index"
                }
            }
        }
    }
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {abs($width / $height - 5.0) > 0.05} {
        fail "outline of [format %.1f $width] x [format %.1f $height] um is not 5:1"
    }
} else {
    # Partition: SRAM A at the north edge in R0, SRAM B at the south edge in MX
    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
    if {[llength $srams] != 2} {
        fail "expected 2 SRAMs in the partition, found [llength $srams]"
    } else {
        foreach inst $srams orient {MX R0} {
            if {[$inst getOrient] ne $orient} {
                fail "[$inst getName] is [$inst getOrient], not $orient"
            }
        }
    }
    # The outline is sized at the floorplan, before placement adds buffers,
    # so utilization is judged on CHECK_SIZING_ODB where one is given.
    if {[info exists ::env(CHECK_SIZING_ODB)]} {
        set placed_block $block
        set sizing_db [odb::dbDatabase_create]
        odb::read_db $sizing_db $::env(CHECK_SIZING_ODB)
        set block [[$sizing_db getChip] getBlock]
    }
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach halo $halo_boxes {
        lassign $halo name x1 y1 x2 y2
        set x1 [expr {max($x1, [$core xMin])}]
        set y1 [expr {max($y1, [$core yMin])}]
        set x2 [expr {min($x2, [$core xMax])}]
        set y2 [expr {min($y2, [$core yMax])}]
        set free [expr {$free - [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $cells / $free}]
    if {abs($utilization - 52.0) > 2.0} {
        fail [format "partition utilization %.1f%%, outside 52%% +/- 2" $utilization]
    } else {
        pass [format "partition utilization %.1f%%" $utilization]
    }
}

if {$misplaced == 0} {
    pass "pin sides"
}

if {$failures > 0} {
    puts "check_floorplan: $level has $failures failures"
    exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
