# ECO on the routed top against extracted wires: the last electrical and
# timing misses are repaired, and only the nets that the repair touched are
# routed again
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report_clock.tcl

# The stage read, the stage written and the most rounds; eco_more.tcl
# runs the same rounds again on this stage's database.
foreach {name value} {eco_from route eco_to eco eco_rounds 4} {
    if {![info exists ::$name]} {
        set ::$name $value
    }
}
set stage $::eco_to
load_corners_stage $::eco_from
# The platform's wire model reads Metal5 at less than half the extracted
# capacitance, and Metal2 and Metal3 at 3.5 to 6 times the extracted
# resistance (t17: 381 nets over 300 fF and hold -0.19 ns at fast once extracted,
# where the global-route estimate showed five and +0.10 ns). The top's
# routed wires are estimated with a fit to its own extraction, at each
# corner as sign-off scales it.
source $flow_dir/corner_rc.tcl
source_corner_rc $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
load_clock_taps

set block [ord::get_db_block]
file mkdir $build/reports

# The saved database is extracted in a session of its own (extract.tcl), and
# its SPEF read here at every corner. With the extraction in this session,
# t18's incremental detailed route stopped in every attempt on wires that
# meet at right angles on one layer at a pin's end, merged into one diagonal
# segment (DRT-1010), about twenty new nets an attempt; with it in a session
# of its own, the same route ran without that error.
proc extract {odb} {
    global build flow_dir stage
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$build/$stage.spef THREADS=$::env(THREADS) \
        openroad -no_init -exit -threads $::env(THREADS) $flow_dir/extract.tcl \
        >& $build/logs/${stage}_extract.log
    read_spef -corner slow $build/$stage.slow.spef
    read_spef -corner typ $build/$stage.spef
    read_spef -corner fast $build/$stage.fast.spef
}
extract $build/$::eco_from.odb

# The wires are extracted already.
proc estimate {parasitics} {
}

# Drivers over the fanout limit of 8, antenna diodes not counted, as
# sign-off counts them
proc fanout_misses {} {
    set block [ord::get_db_block]
    with_output_to_variable report {
        report_check_types -max_fanout -violators
    }
    set misses 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9]+\s+[0-9]+\s+} $line -> name term]} {
            continue
        }
        set loads 0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/$term]] -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > 8} {
            incr misses
        }
    }
    return $misses
}

proc eco_misses {} {
    set misses {}
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup < 0.0} {
        lappend misses [format "setup %.3f ns" $setup]
    }
    if {$hold < 0.0} {
        lappend misses [format "hold %.3f ns" $hold]
    }
    unset_case_analysis [get_ports scan_mode]
    set slews [sta::max_slew_violation_count]
    # Sign-off read t18's nets 10% heavier than this session did at the
    # slow corner (wire13809/X 386 against 350 fF), before the extraction
    # took sign-off's corner scaling; 10 fF are kept for the last reroute.
    set_max_capacitance 0.290 [current_design]
    set caps [sta::max_capacitance_violation_count]
    set_max_capacitance 0.300 [current_design]
    set fanouts [fanout_misses]
    set_case_analysis 0 [get_ports scan_mode]
    if {$slews > 0} {
        lappend misses "$slews slew"
    }
    if {$caps > 0} {
        lappend misses "$caps capacitance"
    }
    if {$fanouts > 0} {
        lappend misses "$fanouts fanout"
    }
    set sram_loads [llength [sram_output_misses 0.98]]
    if {$sram_loads > 0} {
        lappend misses "$sram_loads SRAM output load"
    }
    set clock_pins 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > 0.150} {
            incr clock_pins
        }
    }
    if {$clock_pins > 0} {
        lappend misses "$clock_pins clock-pin slew"
    }
    return $misses
}

# A detailed route that stops on nets that it names (DRT-1010, a
# non-orthogonal wire, or DRT-1231, a pin without an access point) has those
# nets' wires destroyed and runs again, up to three times. A failure that
# names no net stops the stage.
proc eco_failed_nets {output} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $output "\n"] {
        if {![regexp {\[ERROR DRT-[0-9]+\]} $line]} {
            continue
        }
        set names {}
        if {[regexp {on net (\S+)} $line -> name]} {
            lappend names $name
        }
        if {[regexp {(?:access point for|Pin) (\S+)/(\S+)} $line -> inst term]} {
            set db_inst [$block findInst [string map {\\ {}} $inst]]
            if {$db_inst eq "NULL"} {
                set db_inst [$block findInst $inst]
            }
            if {$db_inst ne "NULL"} {
                set iterm [$db_inst findITerm $term]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc eco_detailed_route {route_args} {
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets [eco_failed_nets $output]
        if {![llength $nets]} {
            error "ECO: detailed route failed and names no net: $message"
        }
        set destroyed 0
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "ECO: detailed route attempt $attempt failed ($message); $destroyed of [llength $nets] named nets routed again"
        if {!$destroyed} {
            error "ECO: detailed route failed again on nets without wires: $message"
        }
        reload_guides
    }
    error "ECO: detailed route failed in three attempts"
}

# Guides read back from a file, as in the route stage (DRT-0352)
proc reload_guides {} {
    global build stage
    write_guides $build/$stage.guide
    grt::clear_route_guides
    read_guides $build/$stage.guide
}

# Nets over the capacitance limit on extracted wires (270 fF here, for
# sign-off's 300 fF). Repair adds no buffer
# on extracted wires (t18: it found 310 pins over its margin and buffered
# none), and leaves clock nets alone, so each such net's loads are split in
# two halves along its longer side, and each half gets a buffer halfway
# between the driver and the half's centre; a net with one load gets one
# buffer halfway. Every sink of a split clock net gains the same delay. On
# t18's global route the cfg_clk leaf clkbuf_4_11_0_cfg_clock read 0.48 pF
# and the frame store's SRAM feed 0.37 pF; after its first ECO round nine
# signal nets stayed over 300 fF, one at 0.59 pF on a detour round FS2.
# Partition outputs are left to buffer_partition_outputs.
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set pending {}
    foreach pin [all_registers -clock_pins] {
        set inst [odb_inst [get_full_name [get_cells -of_objects $pin]]]
        lappend pending [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            lappend pending [[$inst findITerm A_CLK] getNet]
        } elseif {$master eq "brx_carrier"} {
            lappend pending [[$inst findITerm core_clk] getNet] [[$inst findITerm rx_clk] getNet]
        }
    }
    # up through the tree's buffers, inverters and delay cells
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"
                || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $nets
}

# SRAM and partition outlines, and the same 12 um wider: buffers are kept
# out of the margin, so also out of the 20 um channels between partitions.
# Buffers placed halfway across a partition were legalized up to 730 um
# away in t18.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            lassign $outline x0 y0 x1 y1
            lappend boxes [list $outline [list [expr {$x0 - 12.0}] [expr {$y0 - 12.0}] \
                                                [expr {$x1 + 12.0}] [expr {$y1 + 12.0}]]]
        }
    }
    return $boxes
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# A point for a buffer near (x, y) and clear of the margins. A point in a
# margin but outside the macro moves to the margin's nearest edge: in t20
# every point on a band net lay within 12 um of the partitions' top edge,
# so such nets got no buffer. A point inside a macro leaves by the
# macro's nearest side when that is within 60 um, and otherwise moves
# towards the driver at (dx, dy) until it is clear.
proc outside_macros {x y dx dy} {
    set boxes [macro_boxes]
    set core [[ord::get_db_block] getCoreArea]
    set core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

    set px $x
    set py $y
    for {set tries 0} {$tries < 4} {incr tries} {
        set found ""
        foreach box $boxes {
            if {[inside $px $py [lindex $box 1]]} {
                set found $box
                break
            }
        }
        if {$found eq ""} {
            return [list $px $py]
        }
        lassign $found outline margin
        lassign $margin x0 y0 x1 y1
        set exits {}
        foreach {ex ey} [list $px [expr {$y1 + 0.5}] $px [expr {$y0 - 0.5}] [expr {$x0 - 0.5}] $py [expr {$x1 + 0.5}] $py] {
            if {[inside $ex $ey $core]} {
                lappend exits [list [expr {abs($ex - $px) + abs($ey - $py)}] $ex $ey]
            }
        }
        if {![llength $exits]} {
            break
        }
        lassign [lindex [lsort -real -index 0 $exits] 0] distance ex ey
        # A point inside a macro leaves by its nearest side only when that
        # side is near: t22's cut for FS3's A_DOUT[42], whose wire runs along
        # FS3's edge, lay 1 um inside FS3 and fell back to the driver.
        if {[inside $px $py $outline] && $distance > 60.0} {
            break
        }
        set px $ex
        set py $ey
    }

    set length [expr {abs($dx - $x) + abs($dy - $y)}]
    set steps [expr {max(1, int($length / 5.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set px [expr {$x + ($dx - $x) * $step / double($steps)}]
        set py [expr {$y + ($dy - $y) * $step / double($steps)}]
        set clear 1
        foreach box $boxes {
            if {[inside $px $py [lindex $box 1]]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $px $py]
        }
    }
    return [list $dx $dy]
}

# The point at the given fraction of the shortest way from (dx, dy) to
# (lx, ly) round the first macro that the straight line between them
# enters, along its margin; empty if the line enters none. A macro with
# either end on its outline, such as the partition that drives the net, is
# not counted. In t21 buffers
# for FS3's read data, whose loads stand in the channel beyond FS2, were
# placed on FS2's near side, and their nets ran round FS2 at up to 1.1 pF.
proc round_macro {dx dy lx ly {fraction 0.5}} {
    set boxes {}
    foreach box [macro_boxes] {
        lassign [lindex $box 0] x0 y0 x1 y1
        set touch [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
        if {![inside $dx $dy $touch] && ![inside $lx $ly $touch]} {
            lappend boxes $box
        }
    }
    set crossed ""
    for {set step 1} {$step < 200 && $crossed eq ""} {incr step} {
        set px [expr {$dx + ($lx - $dx) * $step / 200.0}]
        set py [expr {$dy + ($ly - $dy) * $step / 200.0}]
        foreach box $boxes {
            if {[inside $px $py [lindex $box 0]]} {
                set crossed [lindex $box 1]
                break
            }
        }
    }
    if {$crossed eq ""} {
        return [list "" ""]
    }
    lassign $crossed x0 y0 x1 y1

    # round the bottom, top, left or right side: the corner pair of that
    # side, and the way's length through them
    set best ""
    foreach {ax ay bx by} [list $x0 $y0 $x1 $y0  $x0 $y1 $x1 $y1  $x0 $y0 $x0 $y1  $x1 $y0 $x1 $y1] {
        if {abs($dx - $ax) + abs($dy - $ay) > abs($dx - $bx) + abs($dy - $by)} {
            lassign [list $bx $by $ax $ay] ax ay bx by
        }
        set legs [list [expr {abs($dx - $ax) + abs($dy - $ay)}] [expr {abs($bx - $ax) + abs($by - $ay)}] \
                       [expr {abs($lx - $bx) + abs($ly - $by)}]]
        set length [expr [join $legs +]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $ax $ay $bx $by $legs]
        }
    }
    lassign $best length ax ay bx by legs
    lassign $legs first middle last
    set along [expr {$length * $fraction}]
    if {$along <= $first} {
        set t [expr {$first > 0 ? $along / $first : 0.0}]
        return [list [expr {$dx + ($ax - $dx) * $t}] [expr {$dy + ($ay - $dy) * $t}]]
    } elseif {$along <= $first + $middle} {
        set t [expr {$middle > 0 ? ($along - $first) / $middle : 0.0}]
        return [list [expr {$ax + ($bx - $ax) * $t}] [expr {$ay + ($by - $ay) * $t}]]
    }
    set t [expr {$last > 0 ? ($along - $first - $middle) / $last : 0.0}]
    return [list [expr {$bx + ($lx - $bx) * $t}] [expr {$by + ($ly - $by) * $t}]]
}

# SRAM outputs loaded over the given share of their Liberty limit (64 fF)
# at the slow corner, as report lines of the capacitance check. The func SDC's design
# limit takes the place of the pins' own limits there, so only the shift
# mode, which sets none, showed FS3's A_DOUT[42] at 64.3 fF in t21.
proc sram_output_misses {share} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            # report_net writes past with_output_to_variable
            sta::redirect_string_begin
            report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins $pin]]]
            set report [sta::redirect_string_end]
            if {![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $report -> cap]
                && ![regexp {Total capacitance:\s+([0-9.]+)} $report -> cap]} {
                error "sram_output_misses: no total capacitance for $pin"
            }
            if {$cap > $share * 0.064} {
                lappend lines [format "%s 0.064 %.4f -%.4f (VIOLATED)" $pin $cap [expr {abs($cap - 0.064)}]]
            }
        }
    }
    return $lines
}

# Drivers of pins over their slew limit, as report lines of the capacitance
# check: repair adds no buffer on extracted wires, and t21 left FS2's
# A_DIN[10] at 0.599 ns (limit 0.595) on a net routed round FS2.
proc slew_misses {limit} {
    unset_case_analysis [get_ports scan_mode]
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set_case_analysis 0 [get_ports scan_mode]
    set lines {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        if {[llength $driver] == 1} {
            lappend lines [format "%s %.3f %.3f -0.001 (VIOLATED)" [get_full_name $driver] $limit $limit]
        }
    }
    return $lines
}

# Cut points on the way from a driver at (dx, dy) to the centre (gx, gy)
# of a group of its loads, nearest the loads first. One buffer halfway left
# long nets over the limit for the next round, three rounds in a row in t19
# (0.33 pF on 1450 um in the band, two thirds of it coupling). The way is
# therefore cut into segments of at most 0.18 pF of the group's share of
# the net and at most 450 um.
proc cut_points {dx dy gx gy share} {
    set length [expr {abs($gx - $dx) + abs($gy - $dy)}]
    set segments [expr {max(2, int(ceil($share / 0.18)), int(ceil($length / 450.0)))}]
    set points {}
    for {set cut $segments} {[incr cut -1] >= 1} {} {
        set fraction [expr {$cut / double($segments)}]
        # Where the straight line enters a macro, the wire runs round
        # it, and the cut goes at the same fraction of the way round.
        lassign [round_macro $dx $dy $gx $gy $fraction] x y
        if {$x eq ""} {
            set x [expr {$dx + ($gx - $dx) * $fraction}]
            set y [expr {$dy + ($gy - $dy) * $fraction}]
        }
        lassign [outside_macros $x $y $dx $dy] x y
        if {abs($x - $dx) + abs($y - $dy) < 30.0} {
            continue
        }
        # none within 30 um of the one nearer the loads
        if {[llength $points] && abs($x - [lindex $points end 0]) + abs($y - [lindex $points end 1]) < 30.0} {
            continue
        }
        lappend points [list $x $y]
    }
    return $points
}

# A buffer of the given cell at each point, from the loads (pins) back to
# the driver: each buffer drives the one after it
proc buffer_chain {pins points cell} {
    set block [ord::get_db_block]
    foreach point $points {
        set number 0
        while {[$block findInst cap_split_buffer_$number] ne "NULL"} {
            incr number
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
            -buffer_name cap_split_buffer_$number -net_name cap_split_net_$number
        # insert_buffer appends a number to the name that it is
        # given: the new buffer is found as the loads' driver.
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne $cell} {
            error "split: no new $cell drives [get_full_name [lindex $pins 0]]"
        }
        set pins [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
}

# A net whose only load is one output port, split as a net with one load.
# insert_buffer takes no port as a load, so the buffer nearest the port is
# made in the database: it takes over the port's net, and the driver gets a
# new net to the buffer's input. Without this, t34's wire16937 drove
# cfg_rdata[26] alone over about 1,300 um round the west partition, at
# 317.6 fF against 300 at sign-off. Antenna diodes nearer the driver than
# the port move with the driver. Returns 1 where the net was split.
proc split_port_net {iterm cell cap limit diodes} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports $bterm
        }
    }
    if {[llength $ports] != 1} {
        return 0
    }
    set bterm [lindex $ports 0]
    set box [$bterm getBBox]
    set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [$iterm getAvgXY] found driver_x driver_y
    set dx [um $driver_x]
    set dy [um $driver_y]
    set points [cut_points $dx $dy $px $py $cap]
    if {![llength $points]} {
        return 0
    }

    set number 0
    while {[$block findInst port_split_buffer_$number] ne "NULL"
           || [$block findNet port_split_net_$number] ne "NULL"} {
        incr number
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_split_buffer_$number]
    set input [odb::dbNet_create $block port_split_net_$number]
    $iterm disconnect
    $iterm connect $input
    foreach diode $diodes {
        lassign $diode pin x y
        if {abs($dx - $x) + abs($dy - $y) < abs($px - $x) + abs($py - $y)} {
            set diode_iterm [sta::sta_to_db_pin $pin]
            $diode_iterm disconnect
            $diode_iterm connect $input
        }
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    lassign [lindex $points 0] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED

    buffer_chain [get_pins port_split_buffer_$number/A] [lrange $points 1 end] $cell
    puts "net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.3f $cap] pF, over [format %.3f $limit] pF: output port [$bterm getName] alone, [llength $points] buffers"
    return 1
}

proc split_capacitance_misses {limit} {
    set block [ord::get_db_block]
    set clocks [clock_nets]
    set_max_capacitance $limit [current_design]
    unset_case_analysis [get_ports scan_mode]
    with_output_to_variable report {
        report_check_types -max_capacitance -violators
    }
    set_case_analysis 0 [get_ports scan_mode]
    set_max_capacitance 0.300 [current_design]
    set report [join [concat [split $report "\n"] [sram_output_misses 0.95] [slew_misses $limit]] "\n"]
    set split 0
    set done {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name term cap]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [regsub -all {(\[|\])} $name {\\\1}]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq "brx_carrier"
            || [set iterm [$inst findITerm $term]] eq "NULL" || [$iterm getNet] eq "NULL"
            || [dict exists $done [[$iterm getNet] getName]]} {
            continue
        }
        dict set done [[$iterm getNet] getName] 1
        set cell [expr {[dict exists $clocks [[$iterm getNet] getName]] ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        set loads {}
        set diodes {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/$term]] -filter "direction == input"] {
            set load [odb_inst [get_full_name [get_cells -of_objects $pin]]]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [list $pin [um $x] [um $y]]
                continue
            }
            lappend loads [list $pin [um $x] [um $y]]
        }
        lassign [$iterm getAvgXY] found driver_x driver_y
        if {![llength $loads]} {
            if {![dict exists $clocks [[$iterm getNet] getName]]
                && [split_port_net $iterm $cell $cap $limit $diodes]} {
                incr split
            }
            continue
        }
        if {[llength $loads] == 1} {
            set groups [list $loads]
        } else {
            set xs [lmap load $loads {lindex $load 1}]
            set ys [lmap load $loads {lindex $load 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set loads [lsort -real -index $axis $loads]
            set half [expr {[llength $loads] / 2}]
            set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
        }
        set dx [um $driver_x]
        set dy [um $driver_y]

        # Each antenna diode goes with the group of the load nearest to it,
        # which is the gate that it was placed beside. Left on the driver's
        # net, a diode kept the whole way to its old place: t22's last four
        # nets over 300 fF each ran over 1000 um to diodes alone, and 52
        # diodes stood over 50 um from every pin of their nets.
        set group_diodes [lrepeat [llength $groups] {}]
        foreach diode $diodes {
            lassign $diode pin x y
            set nearest ""
            for {set index 0} {$index < [llength $groups]} {incr index} {
                foreach load [lindex $groups $index] {
                    set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $index]
                    }
                }
            }
            # a diode beside the driver stays on the driver's net
            if {abs($dx - $x) + abs($dy - $y) < [lindex $nearest 0]} {
                continue
            }
            set index [lindex $nearest 1]
            lset group_diodes $index [concat [lindex $group_diodes $index] [list $pin]]
        }

        # A clock net's second half gets a copy of its driver, fed from the
        # same net, so that both halves keep their stage count. Buffers in
        # series on a cfg_clk leaf in t21 put three port registers 0.71 ns
        # after the mean (limit 0.6).
        set input [$inst findITerm A]
        if {[dict exists $clocks [[$iterm getNet] getName]] && [llength $groups] == 2
            && $input ne "NULL" && [$input getNet] ne "NULL" && $term eq "X"} {
            set number 0
            while {[$block findInst cap_split_clone_$number] ne "NULL"} {
                incr number
            }
            set clone [odb::dbInst_create $block [$inst getMaster] cap_split_clone_$number]
            [$clone findITerm A] connect [$input getNet]
            set net [odb::dbNet_create $block cap_split_clone_net_$number]
            $net setSigType CLOCK
            [$clone findITerm X] connect $net
            set group [lindex $groups 1]
            foreach pin [concat [lmap load $group {lindex $load 0}] [lindex $group_diodes 1]] {
                set load_iterm [sta::sta_to_db_pin $pin]
                $load_iterm disconnect
                $load_iterm connect $net
            }
            set gx [expr "([join [lmap load $group {lindex $load 1}] +]) / double([llength $group])"]
            set gy [expr "([join [lmap load $group {lindex $load 2}] +]) / double([llength $group])"]
            set length [expr {max(1.0, abs($gx - $dx) + abs($gy - $dy))}]
            set step [expr {min(20.0, $length / 2.0) / $length}]
            lassign [outside_macros [expr {$dx + ($gx - $dx) * $step}] [expr {$dy + ($gy - $dy) * $step}] $dx $dy] x y
            set units [$block getDbUnitsPerMicron]
            $clone setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $clone setPlacementStatus PLACED
            puts "net of $name/$term at [format %.3f $cap] pF, over [format %.3f $limit] pF: clock net, [llength $group] of [llength $loads] loads moved to cap_split_clone_$number"
            incr split
            continue
        }

        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            set pins [concat [lmap load $group {lindex $load 0}] [lindex $group_diodes $index]]
            set gx [expr "([join [lmap load $group {lindex $load 1}] +]) / double([llength $group])"]
            set gy [expr "([join [lmap load $group {lindex $load 2}] +]) / double([llength $group])"]
            set points [cut_points $dx $dy $gx $gy [expr {$cap / [llength $groups]}]]
            buffer_chain $pins $points $cell
        }
        puts "net of $name/$term at [format %.3f $cap] pF, over [format %.3f $limit] pF: [llength $loads] loads in [llength $groups] groups"
        incr split
    }
    puts "nets over [format %.3f $limit] pF: $split split"
}

# Antenna diodes over 50 um from every other pin of their nets. A diode is
# placed beside the gate that it guards; where a split or a repair has moved
# that gate behind a buffer, the diode goes to the net, among those that the
# same signal reaches through buffers, whose nearest input stands closest to
# it. Diodes on the clock trunks stand along their wires by design and are
# left alone. Returns the diodes moved and those left.
proc reattach_stranded_diodes {} {
    set clocks [clock_nets]
    set moved 0
    set left 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set diode [$inst findITerm A]
        set net [$diode getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [dict exists $clocks [$net getName]]} {
            continue
        }
        lassign [$diode getAvgXY] found x y
        set nearest ""
        foreach iterm [$net getITerms] {
            if {$iterm eq $diode || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            lassign [$iterm getAvgXY] found ox oy
            set distance [expr {(abs($ox - $x) + abs($oy - $y)) / 1000.0}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest <= 50.0} {
            continue
        }
        # the nets behind the buffers that this net feeds, six levels deep
        set best ""
        set pending [list $net]
        set seen {}
        for {set level 0} {$level < 6 && [llength $pending]} {incr level} {
            set next {}
            foreach other $pending {
                if {[dict exists $seen [$other getName]]} {
                    continue
                }
                dict set seen [$other getName] 1
                foreach iterm [$other getITerms] {
                    if {[$iterm getIoType] ne "INPUT"
                        || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                        continue
                    }
                    lassign [$iterm getAvgXY] found ox oy
                    set distance [expr {(abs($ox - $x) + abs($oy - $y)) / 1000.0}]
                    if {$other ne $net && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $other]
                    }
                    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                        set output [[$iterm getInst] findITerm X]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set pending $next
        }
        if {$best ne "" && ($nearest eq "" || [lindex $best 0] < $nearest)} {
            $diode disconnect
            $diode connect [lindex $best 1]
            incr moved
        } else {
            incr left
        }
    }
    return [list $moved $left]
}

# Nets driven by a partition's output over the capacitance limit (270 fF
# here, for sign-off's 300 fF). The
# partition's Liberty gives each output the load of its own wire inside
# (up to 0.15 pF), and repair does not buffer a net that a hardened block
# drives: t17's ECO left 234 such pins over 300 fF. Each gets a buffer just
# outside the partition's edge, in front of all its loads.
proc buffer_partition_outputs {limit} {
    set block [ord::get_db_block]
    set_max_capacitance $limit [current_design]
    unset_case_analysis [get_ports scan_mode]
    with_output_to_variable report {
        report_check_types -max_capacitance -violators
    }
    set_case_analysis 0 [get_ports scan_mode]
    set_max_capacitance 0.300 [current_design]
    set buffered 0
    foreach line [split $report "\n"] {
        if {![regexp {^(u_carrier[0-3])/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name term]} {
            continue
        }
        set inst [$block findInst $name]
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            set iterm [$inst findITerm [regsub -all {(\[|\])} $term {\\\1}]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set x [um $x]
        set y [um $y]
        # 8 um beyond the nearest edge
        set edges [list [list [expr {abs($y - [um [$box yMax]])}] $x [expr {[um [$box yMax]] + 8.0}]] \
                        [list [expr {abs($y - [um [$box yMin]])}] $x [expr {[um [$box yMin]] - 8.0}]] \
                        [list [expr {abs($x - [um [$box xMax]])}] [expr {[um [$box xMax]] + 8.0}] $y] \
                        [list [expr {abs($x - [um [$box xMin]])}] [expr {[um [$box xMin]] - 8.0}] $y]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
        set number 0
        while {[$block findInst partition_out_buffer_$number] ne "NULL"} {
            incr number
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $name/$term]] \
            -location [list $bx $by] -buffer_name partition_out_buffer_$number \
            -net_name partition_out_net_$number
        incr buffered
    }
    puts "partition outputs over [format %.3f $limit] pF: $buffered buffered"
}

# Where the incremental detailed route still fails, every signal wire is
# destroyed and routed again on the route stage's guides, which the
# incremental global route changed only for the touched nets. t17's
# fallback instead routed globally afresh, which sent FS3's nets round the
# macros (-1.4 ns). Rounds that routed every wire afresh in t18 moved nets
# that the repair had not touched and left 13 or 14 pins over 300 fF each.
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: wires of all $destroyed routed signal nets destroyed; guides kept"
}

# Cells and connections before a round's edits, to find the nets that they
# touch
proc begin_eco_round {} {
    set block [ord::get_db_block]
    set_top_adjustments
    set_global_routing_layer_adjustment Metal4 0.05
    set_global_routing_layer_adjustment Metal5 0.0

    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
            }]]
        }
    }

    global_route -start_incremental
    return [list $cells $pins]
}

# Legalizes the cells that are not in cells (the round's snapshot of
# names, places and masters) or changed master since, with the others held.
proc legalize_new_cells {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]]
            && [lindex [dict get $cells [$inst getName]] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {1000 300}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# New and resized cells legalized, the nets that the round touched routed
# again, and the stage saved and extracted
proc finish_eco_round {snapshot label} {
    global build stage
    set block [ord::get_db_block]
    lassign $snapshot cells pins_before

    # Only new and resized cells move. They are legalized before their
    # diodes are placed, so that each diode goes beside its load's final
    # place, and again after.
    legalize_new_cells $cells
    set added [partition_edge_diodes]
    puts "$label: $added diodes beside new loads of nets across partition edges"
    set sram_added [sram_pin_diodes]
    puts "$label: $sram_added diodes at SRAM pins on new nets"
    incr added $sram_added
    if {$added > 0} {
        legalize_new_cells $cells
    }
    check_placement -verbose
    global_connect

    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set changed [expr {![dict exists $pins_before [$net getName]]
            || [dict get $pins_before [$net getName]] ne $pins}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]]
                || [dict get $cells [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "$label: $touched nets routed again"
    # The four gcells over FS2 that the route stage leaves to the detailed
    # router stay over capacity; without -allow_congestion the incremental
    # global route worked on them for over 10 minutes in t18.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/${stage}_congestion.rpt
    # The incremental detailed route left eight of the trunk's double-width
    # nets open at their pins in t18, none of them touched, so the nets with
    # a non-default rule are routed afresh each round.
    set trunk 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr trunk
        }
    }
    puts "$label: $trunk nets with a non-default rule routed again"
    reload_guides

    set route_args [list -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/${stage}_maze.log -verbose 1]
    if {[catch {eco_detailed_route $route_args} message]} {
        puts "$label: incremental detailed route failed ($message); every signal wire is routed again on the kept guides"
        destroy_signal_wires
        reload_guides
        eco_detailed_route $route_args
    }
    # t19 left one net at a Metal2 ratio of 588 after three passes of one
    # diode each; each pass now repairs in up to three iterations.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 3
        global_connect
        reload_guides
        eco_detailed_route $route_args
    }
    check_antennas -report_file $build/reports/${stage}_antennas.rpt
    save_stage $stage
    extract $build/$stage.odb
}

# Stage report: the given heading lines, then clocks, slack and the
# electrical violators
proc write_eco_report {lines} {
    global build stage
    set report [open $build/reports/$stage.rpt w]
    foreach line $lines {
        puts $report $line
    }
    report_top_clocks $report
    report_top_slack $report
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/$stage.rpt
    puts [exec head -40 $build/reports/$stage.rpt]
}

set misses [eco_misses]
set first_misses $misses
puts "ECO, extracted wires: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"

# Each round repairs on the extracted wires and routes the touched nets
# again, while a miss stays. Nets that a round splits or buffers have no
# parasitics until the next extraction, so timing repair in the same round
# does not see them: in t19 the third and last round split a cfg_clk leaf
# net for the third time (hold -0.057 ns at sign-off) and the register
# port's request enable (setup -0.561 ns). The last round therefore only
# repairs timing and resizes.
set rounds 0
while {[llength $misses] && $rounds < $::eco_rounds} {
    incr rounds
    set split [expr {$rounds < $::eco_rounds}]
    set snapshot [begin_eco_round]

    lassign [reattach_stranded_diodes] moved left
    puts "antenna diodes over 50 um from their nets' pins: $moved moved to a net of the same signal, $left left"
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

    finish_eco_round $snapshot ECO
    set misses [eco_misses]
    puts "ECO round $rounds, extracted wires: [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"
}
if {!$rounds} {
    check_antennas -report_file $build/reports/${stage}_antennas.rpt
    save_stage $stage
}

write_eco_report [list "ECO, extracted wires at sign-off's corner RC, 5% OCV" \
    "before the ECO: [expr {[llength $first_misses] ? [join $first_misses {, }] : {no misses}}]" \
    "after the ECO ($rounds rounds): [expr {[llength $misses] ? [join $misses {, }] : {no misses}}]"]
