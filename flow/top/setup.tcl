# Libraries and wire models shared by the top's stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set build $::env(TOP_BUILD)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

source $flow_dir/settings.tcl

proc read_top_lefs {} {
    global platform sram_dir sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_lef $::env(CARRIER_LEF)
}

# Placement is judged at the slow corner, where the period is signed off.
proc read_top_libs {} {
    global platform sram_dir sram
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty $::env(CARRIER_LIB)
}

proc set_top_routing {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# The placer reads the adjustments too and then inflates cells, so they are
# set only where the global router runs.
proc set_top_adjustments {} {
    global layer_adjustment
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# the platform's list, as in its synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# A stage after the floorplan starts from the previous stage's database.
# The flow frees scan_en from its case analysis, so that repair buffers its
# net and the shift paths are repaired with the rest. Reports keep the SDC
# as sign-off reads it.
proc load_stage {name {flow 1}} {
    global build platform
    read_top_libs
    read_db $build/$name.odb
    read_sdc [file normalize constraints/brx.func.sdc]
    if {$flow} {
        unset_case_analysis [get_ports scan_en]
    }
    source $platform/setRC.tcl
    set_top_routing
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

proc macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# repair_timing can string rebuffer cells one after another on a side path
# and then fail on it. Such chains are taken out by name; remove_buffers
# with no names would strip every buffer, the clock tree too.
proc is_rebuffer {iterm} {
    return [expr {$iterm ne "NULL" && [string match rebuffer* [[$iterm getInst] getName]]}]
}

proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        set into_chain [expr {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]}]
        if {[is_rebuffer [$input getFirstOutput]] || $into_chain} {
            lappend chained [$inst getName]
        }
    }
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    puts "rebuffer chains: [llength $chained] buffers removed"
}

# Slow, typical and fast corners in one session, for the stages that repair
# hold. The frame-store SRAMs' data inputs miss hold first at fast and then at
# typical, so repair sees all three with the SRAM's own views.
proc read_top_corners {} {
    global platform sram_dir sram
    define_corners slow typ fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner slow $::env(CARRIER_LIB)
    read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -corner typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
    read_liberty -corner typ $::env(CARRIER_LIB_TYP)
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
    read_liberty -corner fast $::env(CARRIER_LIB_FAST)
}

# The func SDC holds scan_mode at 0, and repair leaves a constant net alone,
# so its net to the partitions and the test muxes would stay unbuffered.
# Every electrical repair lifts that case analysis for the time it runs.
# scan_en is free in the flow already.
proc repair_design_all {args} {
    unset_case_analysis [get_ports scan_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_mode]
}

proc load_corners_stage {name} {
    global build platform
    read_top_corners
    read_db $build/$name.odb
    source $platform/setRC.tcl
    set_top_routing
}

# Clock arrival at a pin, in ns, the mean of early and late
proc clock_arrival {pin clock {corner slow}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [expr {[dict get $arrivals $clock $corner] * 1e9}]
}

# Clock tap balancing. Delay cells go in front of a tap buffer until the
# mean arrival that it sets reaches its target, or come out again where the
# tap is late. Partition pins are held to the latest of them, the top's
# register groups to that plus the partition's own insertion, and each SRAM
# to its capture row's first register less the lead. The taps are kept in
# balance_partitions, balance_registers and balance_srams, as tap name and
# pins, between stages in clock_taps.tcl.
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin core_clk]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc tap_pad {tap} {
    set driver [[[[ord::get_db_block] findInst $tap] findITerm A] getNet]
    set inst [[$driver getFirstOutput] getInst]
    if {[string match clock_pad_* [$inst getName]]} {
        return [$inst getName]
    }
    return ""
}

proc estimate {parasitics} {
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        estimate_parasitics -global_routing
    }
}

proc pad_tap {tap pins target parasitics} {
    global pad_cells balance_tolerance
    set block [ord::get_db_block]
    set before [mean_arrival $pins]
    while {[mean_arrival $pins] > $target + $balance_tolerance && [tap_pad $tap] ne ""} {
        remove_buffers [tap_pad $tap]
        estimate $parasitics
    }
    set location [lmap value [[$block findInst $tap] getLocation] {um $value}]
    foreach cell $pad_cells {
        while {[mean_arrival $pins] < $target - $balance_tolerance} {
            set index 0
            while {[$block findInst clock_pad_$index] ne "NULL"} {
                incr index
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] -location $location \
                -buffer_name clock_pad_$index -net_name clock_pad_net_$index
            estimate $parasitics
            if {[mean_arrival $pins] > $target + $balance_tolerance} {
                remove_buffers [tap_pad $tap]
                estimate $parasitics
                break
            }
        }
    }
    puts [format "clock tap %s: %.3f to %.3f ns, target %.3f" $tap $before [mean_arrival $pins] $target]
}

proc balance_clock_taps {parasitics} {
    global balance_partitions balance_registers balance_srams partition_core_insertion sram_clock_lead
    estimate $parasitics
    set pin_target 0.0
    dict for {tap pins} $balance_partitions {
        set pin_target [expr {max($pin_target, [mean_arrival $pins])}]
    }

    # Register groups later than the partitions allow lose their pads first.
    dict for {tap pins} $balance_registers {
        while {[mean_arrival $pins] > $pin_target + $partition_core_insertion && [tap_pad $tap] ne ""} {
            remove_buffers [tap_pad $tap]
            estimate $parasitics
        }
        set pin_target [expr {max($pin_target, [mean_arrival $pins] - $partition_core_insertion)}]
    }
    set register_target [expr {$pin_target + $partition_core_insertion}]
    puts [format "clock targets: partition pins %.3f ns, top registers %.3f ns" $pin_target $register_target]

    dict for {tap pins} $balance_partitions {
        pad_tap $tap $pins $pin_target $parasitics
    }
    dict for {tap pins} $balance_registers {
        pad_tap $tap $pins $register_target $parasitics
    }
    dict for {tap pins} $balance_srams {
        lassign $pins macro row
        set first [tcl::mathfunc::min {*}[lmap pin $row {clock_arrival $pin core_clk}]]
        pad_tap $tap [list $macro] [expr {$first - $sram_clock_lead}] $parasitics
    }
}

proc save_clock_taps {} {
    global build balance_partitions balance_registers balance_srams
    set out [open $build/clock_taps.tcl w]
    puts $out "# Clock taps of the core tree, written by the clock tree stage"
    foreach name {balance_partitions balance_registers balance_srams} {
        set names [dict map {tap pins} [set $name] {
            if {$name eq "balance_srams"} {
                list [get_full_name [lindex $pins 0]] [lmap pin [lindex $pins 1] {get_full_name $pin}]
            } else {
                lmap pin $pins {get_full_name $pin}
            }
        }]
        puts $out [list set ::$name $names]
    }
    close $out
}

proc load_clock_taps {} {
    global build balance_partitions balance_registers balance_srams
    source $build/clock_taps.tcl
    set balance_partitions [dict map {tap names} $balance_partitions {get_pins $names}]
    set balance_registers [dict map {tap names} $balance_registers {get_pins $names}]
    set balance_srams [dict map {tap names} $balance_srams {
        list [get_pins [lindex $names 0]] [get_pins [lindex $names 1]]
    }]
}

# In shift mode the cfg_clk registers take scan_clk through the cfg_clk mux,
# whose test input has a tap of its own on the trunk entry. The tap is padded
# by the func-mode delay of the cfg_clk tree, so that those registers sit at
# the core registers' mean in shift mode too.
proc balance_cfg_scan_tap {parasitics} {
    global balance_registers
    estimate $parasitics
    set cfg_registers [all_registers -clock cfg_clk -clock_pins]
    set cfg_tree 0.0
    foreach pin $cfg_registers {
        set cfg_tree [expr {$cfg_tree + [clock_arrival $pin cfg_clk] / [llength $cfg_registers]}]
    }
    set cfg_tree [expr {$cfg_tree - [clock_arrival [get_pins u_cfg_clock_mux.u_cell/A0] cfg_clk]}]
    set core_pins {}
    dict for {tap pins} $balance_registers {
        lappend core_pins {*}$pins
    }
    set core_mean [mean_arrival $core_pins]
    puts [format "cfg_clk tree %.3f ns from the mux, core registers at %.3f ns" $cfg_tree $core_mean]
    pad_tap core_clock_tap_cfg_scan [get_pins u_cfg_clock_mux.u_cell/A1] \
        [expr {$core_mean - $cfg_tree}] $parasitics
}

# The database escapes the brackets in a flat register name, and the timer
# does not.
proc odb_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [regsub -all {(\[|\])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# The tree builder sizes its buffers for skew, not for the slew at the
# register clock pins, which the specification limits to 150 ps at the
# typical corner. Where registers see more than that at the slow corner,
# their driver is upsized one step a round, and a driver at the largest size
# gets a buffer beside those registers that takes them over.
proc repair_clock_pin_slew {parasitics} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        estimate $parasitics
        set over {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property $pin slew_max] <= 0.150} {
                continue
            }
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict lappend over [get_full_name [get_cells -of_objects $driver]] $pin
            }
        }
        set upsized 0
        set inserted 0
        dict for {name pins} $over {
            set inst [odb_inst $name]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                replace_cell $name [lindex $sizes [expr {$index + 1}]]
                incr upsized
            }
        }

        # Buffers wait for a round without upsizing: after replace_cell and
        # insert_buffer in one round, the next estimate stopped with EST-0104
        # (inconsistent parasitics state) in the compact top's tree stage.
        dict for {name pins} $over {
            if {$upsized > 0} {
                break
            }
            set x 0.0
            set y 0.0
            foreach pin $pins {
                lassign [[odb_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
                set x [expr {$x + [um $px] / [llength $pins]}]
                set y [expr {$y + [um $py] / [llength $pins]}]
            }
            set number 0
            while {[$block findInst clock_slew_buffer_$number] ne "NULL"} {
                incr number
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
                -buffer_name clock_slew_buffer_$number -net_name clock_slew_net_$number
            incr inserted
        }
        puts "clock-pin slew, round $round: [dict size $over] drivers over 0.150 ns, $upsized upsized, $inserted buffered"
        if {$upsized + $inserted == 0} {
            break
        }
    }
}

# A partition's abstract has no antenna figures, and the kit's deck counts
# its driver as protection although only a higher metal joins it, so the
# top's gates on nets across a partition's edge broke the stricter deck's
# ratio (t24: 92 gates, worst 1066 on Metal3) while check_antennas passed.
# Every top gate on a net with a partition pin, input or output, gets a
# diode beside it unless one on its net stands within 10 um. In t25 only the
# loads of partition outputs had them, and three top buffers on nets into
# the partitions stayed over the ratio.
source $flow_dir/../common/edge_diodes.tcl
proc partition_edge_diodes {} {
    set added 0
    set done {}
    foreach inst [macros brx_carrier] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $done [$net getName]]} {
                continue
            }
            dict set done [$net getName] 1
            incr added [diodes_beside_loads $net partition_diode]
        }
    }
    return $added
}

# The frame-store SRAMs' inputs: their LEF carries antenna figures, so
# check_antennas passed them, but the stricter deck counts only diodes as
# protection, and in t27 the gate behind one of FS1's address pins stood on
# 63 times its area of Metal2 and 187 of Metal3 (251, over 220). Every SRAM
# input that logic drives (ties left out) gets a diode in the free sites
# nearest its pin, outside the macro's halo, fixed there, unless its net
# holds one within 30 um already (repair can move a diode to the driver's
# side of a new buffer). Left to the legalizer, such diodes ended up to
# 249 um from their pins. Placed before global routing, after repair and
# in each ECO round, as the partition-edge diodes are. Returns the number
# added; their names are sram_diode_N.
proc sram_pin_inputs {} {
    set inputs {}
    foreach inst [macros RM_IHPSG13_*] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
                || [string match *CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]
                    && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    lappend inputs $iterm
                    break
                }
            }
        }
    }
    return $inputs
}
proc net_sram_diodes {net} {
    set found {}
    foreach other [$net getITerms] {
        if {[string match sram_diode_* [[$other getInst] getName]]} {
            lappend found [$other getInst]
        }
    }
    return $found
}
proc sram_pin_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set reach [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
    set window [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
    set inputs {}
    foreach iterm [sram_pin_inputs] {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach diode [net_sram_diodes [$iterm getNet]] {
            lassign [$diode getLocation] dx dy
            if {abs($dx - $px) + abs($dy - $py) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend inputs [list $iterm $px $py]
        }
    }
    if {[llength $inputs] == 0} {
        return 0
    }
    # rows and their taken stretches, within a window round the pins
    set x0 [expr {[tcl::mathfunc::min {*}[lmap entry $inputs {lindex $entry 1}]] - $window}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap entry $inputs {lindex $entry 1}]] + $window}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap entry $inputs {lindex $entry 2}]] - $window}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap entry $inputs {lindex $entry 2}]] + $window}]
    set rows {}
    foreach row [$block getRows] {
        set b [$row getBBox]
        if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
            lappend rows $row
        }
    }
    # rows stand on one grid of row heights
    set height [[[lindex $rows 0] getSite] getHeight]
    set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} {
            continue
        }
        set first [expr {max(0, ([$b yMin] - $base) / $height)}]
        for {set y [expr {$base + $first * $height}]} {$y < [$b yMax]} {incr y $height} {
            if {$y + $height > [$b yMin]} {
                dict lappend taken $y [list [$b xMin] [$b xMax]]
            }
        }
    }
    # each diode in the nearest free sites to its pin, fixed there
    set added 0
    foreach entry $inputs {
        lassign $entry iterm px py
        set best ""
        set best_distance $window
        foreach row $rows {
            set b [$row getBBox]
            set site [[$row getSite] getWidth]
            set dy [expr {$py < [$b yMin] ? [$b yMin] - $py : ($py > [$b yMax] ? $py - [$b yMax] : 0)}]
            if {$dy >= $best_distance} {
                continue
            }
            set start [expr {min(max($px - $width / 2, [$b xMin]), [$b xMax] - $width)}]
            set start [expr {[$b xMin] + ($start - [$b xMin]) / $site * $site}]
            set stretches [expr {[dict exists $taken [$b yMin]] ? [dict get $taken [$b yMin]] : {}}]
            for {set step 0} {$step * $site < $best_distance} {incr step} {
                set found 0
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < [$b xMin] || $x + $width > [$b xMax]} {
                        continue
                    }
                    set free 1
                    foreach stretch $stretches {
                        if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $x [$b yMin] [$row getOrient]]
                        }
                        set found 1
                    }
                }
                if {$found} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "SRAM pin diodes: no free site within 60 um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set none {}
        diode_near [$iterm getNet] $x $y sram_diode 0 none
        set diode [$block findInst sram_diode_$::edge_diodes::next]
        # the orientation first, as setOrient moves the cell about its origin
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        incr added
    }
    return $added
}

# The largest distance from an SRAM input pin to its diode, for the log
proc sram_diode_reach {} {
    set worst 0
    set name ""
    foreach iterm [sram_pin_inputs] {
        set box [$iterm getBBox]
        set nearest ""
        foreach diode [net_sram_diodes [$iterm getNet]] {
            set cell [$diode getBBox]
            set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
                + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} {
            error "SRAM pin diodes: none on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {$nearest > $worst} {
            set worst $nearest
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [format "%.2f um (%s)" [expr {$worst / double([[ord::get_db_block] getDbUnitsPerMicron])}] $name]
}
