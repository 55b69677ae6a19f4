# Clock trees of the top: core_clk trunk and taps, local trees, rx clocks,
# then repair against the built trees
source [file dirname [info script]]/setup.tcl
load_corners_stage place
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set partitions [macros brx_carrier]
set banks [macros $sram]

# Every SRAM faces the band or its neighbour, but the global placer left
# part of their capture rows on the macro's far side (FS1 and FS2 in t6, FS3
# in t11, where its tap was padded to 7.2 ns), so those wires, and the
# capture clock, crossed the macro on Metal5 and the global router sent them
# round it. Such cells are mirrored to the pin side.
set moved 0
foreach bank $banks {
    set box [$bank getBBox]
    set pins_east [expr {[$bank getOrient] eq "R90"}]
    if {[regexp {bank_slice\\?\[([0-9]+)} [$bank getName] -> index]} {
        set prefix "u_frame_store.bank_slice\\\[$index\\\]."
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$pins_east && $x < [$box xMin]} {
                set x [expr {[$box xMax] + [dbu $macro_halo] + ([$box xMin] - $x)}]
            } elseif {!$pins_east && $x > [$box xMax]} {
                set x [expr {[$box xMin] - [dbu $macro_halo] - ($x - [$box xMax]) - [[$inst getMaster] getWidth]}]
            } else {
                continue
            }
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "SRAM cells moved to the pin side: $moved"
detailed_placement -max_displacement {500 100}

proc location_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
}

# A clock buffer placed at x, y (um) on the given input net; returns its
# output net.
proc clock_buffer {name master x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Spine geometry: the partitions' core_clk pins lie on their north edges,
# right under the spine.
set spine_bottom [expr {[um [[[lindex $partitions 0] getBBox] yMax]] + $macro_halo}]
set feed_y [expr {$spine_bottom + 40.0}]
set branch_y [expr {$spine_bottom + 20.0}]
set entry_x [expr {$core_margin_x + 2.0}]

set pin_x {}
foreach inst $partitions {
    lappend pin_x [lindex [location_um [$inst findITerm core_clk]] 0]
}
set hub_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]

# Loads of the port, taken off it before the trunk goes in
set port_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found port_x port_y
set loads {}
foreach iterm [$port_net getITerms] {
    lappend loads $iterm
    $iterm disconnect
}

# Trunk: the entry buffer at the port, the feed east along the spine to the
# hub, and from the hub two branches of equal stages out to P0 and P3
set entry_net [clock_buffer core_clock_entry $trunk_buffer $entry_x [um $port_y] $port_net]

proc trunk_run {prefix from_x to_x y input_net} {
    global trunk_step trunk_buffer
    set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / $trunk_step - 1e-6)))}]
    set step [expr {($to_x - $from_x) / $stages}]
    set nets {}
    set net $input_net
    for {set index 1} {$index <= $stages} {incr index} {
        set x [expr {$from_x + $index * $step}]
        set net [clock_buffer ${prefix}_$index $trunk_buffer $x $y $net]
        lappend nets [list $x $net]
    }
    return $nets
}

set feed [trunk_run core_clock_feed $entry_x $hub_x $feed_y $entry_net]
set hub_net [lindex $feed end 1]
set west [trunk_run core_clock_west $hub_x [lindex $pin_x 0] $branch_y $hub_net]
set east [trunk_run core_clock_east $hub_x [lindex $pin_x 3] $branch_y $hub_net]
puts [format "clock trunk: hub at x %.1f um, %d feed, %d west and %d east stages" \
    $hub_x [llength $feed] [llength $west] [llength $east]]

proc nearest_stage {stages x} {
    set best ""
    foreach stage $stages {
        if {$best eq "" || abs([lindex $stage 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $stage
        }
    }
    return [lindex $best 1]
}

# Partition taps, one buffer right above each core_clk pin
set partition_taps {}
foreach inst $partitions x $pin_x {
    set stages [expr {$x < $hub_x ? $west : $east}]
    set name core_clock_tap_[$inst getName]
    set net [clock_buffer $name $tap_buffer $x [expr {$spine_bottom + 2.0}] [nearest_stage $stages $x]]
    [$inst findITerm core_clk] connect $net
    dict set partition_taps $name [$inst findITerm core_clk]
}

# Longer side of the box that holds a clock gate's registers, in um
proc gated_extent {gate} {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [location_um $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return 0.0
    }
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# The top's own sinks, by region along the strip and by kind. Clock gates
# get taps of their own, so that their registers, one gate later, can be
# padded apart from the ungated ones. Gates whose registers spread wide
# have a deeper tree below them and get a tap of their own again: on one
# tap with the rest in t24, the 512 registers of u_staging2's word gates,
# spread over 760 um, came 0.2 ns after the gated mean and set the block's
# latest register at 4.45 ns.
set p0_west [um [[[lindex $partitions 0] getBBox] xMin]]
set middle_west [um [[[lindex $partitions 1] getBBox] xMax]]
set middle_east [um [[[lindex $partitions 2] getBBox] xMin]]
set groups {}
set sram_pins {}
set scan_pins {}
foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $sram} {
        lappend sram_pins $iterm
        continue
    }
    if {$master eq "brx_carrier"} {
        continue
    }
    if {[string match sg13g2_mux2* $master]} {
        lappend scan_pins $iterm
        continue
    }
    lassign [location_um $iterm] x y
    if {$x < $p0_west} {
        set region entry
    } elseif {$x < $middle_west} {
        set region west
    } elseif {$x < $middle_east} {
        set region middle
    } else {
        set region east
    }
    set kind registers
    if {$master eq "sg13g2_slgcp_1"} {
        set kind [expr {[gated_extent $inst] > $wide_gate_extent ? "wide_gates" : "gates"}]
    }
    dict lappend groups ${region}_$kind $iterm
}

# The cfg_clk mux takes core_clk as its test clock, through a tap of its own
# on the entry buffer, which balance_cfg_scan_tap pads.
foreach iterm $scan_pins {
    lassign [location_um $iterm] x y
    $iterm connect [clock_buffer core_clock_tap_cfg_scan $tap_buffer $x [expr {$y + 3.78}] $entry_net]
}

# One tap buffer at the centre of each group, fed from the nearest stage
set register_taps {}
set gated_nets {}
dict for {group iterms} $groups {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location_um $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    switch -glob $group {
        entry_* { set source $entry_net }
        middle_* { set source $hub_net }
        west_* { set source [nearest_stage $west $x] }
        east_* { set source [nearest_stage $east $x] }
    }
    set name core_clock_tap_$group
    set net [clock_buffer $name $tap_buffer $x $y $source]
    set registers {}
    foreach iterm $iterms {
        $iterm connect $net
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gated [[$inst findITerm GCLK] getNet]
            lappend gated_nets [$gated getName]
            foreach load [$gated getITerms] {
                if {![$load isOutputSignal]} {
                    lappend registers [$load getInst]
                }
            }
        } else {
            lappend registers $inst
        }
    }
    dict set register_taps $name $registers
    puts [format "clock tap %s: %d sinks, %d registers, at %.1f %.1f" $group [llength $iterms] \
        [llength $registers] $x $y]
}

# Frame-store SRAMs: a feed buffer from the hub, and a tap right outside
# each macro's clock pin
set sram_x 0.0
set sram_y 0.0
foreach iterm $sram_pins {
    lassign [location_um $iterm] x y
    set sram_x [expr {$sram_x + $x / [llength $sram_pins]}]
    set sram_y [expr {$sram_y + $y / [llength $sram_pins]}]
}
set sram_feed [clock_buffer core_clock_sram_feed $tap_buffer $sram_x $sram_y $hub_net]
set sram_taps {}
foreach iterm $sram_pins {
    lassign [location_um $iterm] x y
    set box [[$iterm getInst] getBBox]
    if {abs($x - [um [$box xMax]]) < abs($x - [um [$box xMin]])} {
        set x [expr {[um [$box xMax]] + $macro_halo + 1.0}]
    } else {
        set x [expr {[um [$box xMin]] - $macro_halo - 6.0}]
    }
    set name core_clock_tap_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    $iterm connect [clock_buffer $name $tap_buffer $x $y $sram_feed]
    dict set sram_taps $name $iterm
}

# rx clocks: one buffer at each port, straight into the partition's pin
foreach index {0 1 2 3} {
    set bterm [$block findBTerm rx_clk$index]
    set net [$bterm getNet]
    set sink [lindex [$net getITerms] 0]
    $sink disconnect
    lassign [$bterm getFirstPinLocation] found x y
    $sink connect [clock_buffer rx_clock_entry_$index $tap_buffer [um $x] [expr {$core_margin_y}] $net]
}

detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement

# Local trees below the taps, the gated nets and the cfg_clk mux. The kit's
# fanout limit of 8 holds on clock nets too.
set cfg_net [[[$block findInst u_cfg_clock_mux.u_cell] findITerm X] getNet]
set tree_nets [concat [lmap name [dict keys $register_taps] {
    [[$block findInst $name] findITerm X] getNet
}] [lmap name $gated_nets {$block findNet $name}] [list $cfg_net]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# The cfg_clk registers lie sparse along 3 mm of the strip, and the tree
# builder clustered some of them across 1.9 mm under one leaf buffer (clock
# pins at 0.51 ns at global route in t13). Sinks of a cfg_clk tree net that
# lie over 100 um from its driver get a buffer of their own for each group.
set split 0
foreach net [$block getNets] {
    if {![string match *cfg_clock* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [location_um $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [location_um $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 100.0} {
            lappend far [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    set far [lsort -real -index 0 $far]
    while {[llength $far]} {
        set first_x [lindex $far 0 0]
        set group {}
        set rest {}
        foreach sink $far {
            if {[lindex $sink 0] - $first_x <= 100.0} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set pins [lmap sink $group {get_pins "[[lindex $sink 2] getName]/[lindex $sink 3]"}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name cfg_clock_split_$split -net_name cfg_clock_split_net_$split
        incr split
    }
}
puts "cfg_clk sinks split from distant drivers: $split buffers"

detailed_placement -max_displacement {1000 300}
repair_clock_pin_slew placement
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement

# Taps as the balancing in setup.tcl takes them: partition pins, register
# groups, and the SRAMs with the capture rows that they lead
set balance_partitions [dict map {name iterm} $partition_taps {
    list [get_pins [[$iterm getInst] getName]/core_clk]
}]
set balance_registers [dict map {name instances} $register_taps {
    lmap inst $instances {get_pins [$inst getName]/CLK}
}]
set balance_srams {}
dict for {name iterm} $sram_taps {
    regexp {bank_slice\\?\[([0-9]+)} [[$iterm getInst] getName] -> bank
    dict set balance_srams $name [list [get_pins [[$iterm getInst] getName]/A_CLK] \
        [get_pins "u_frame_store.bank_slice?${bank}?.capture_data*/CLK"]]
}
balance_clock_taps placement
balance_cfg_scan_tap placement
save_clock_taps

detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
write_db $build/cts_tree.odb

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair at all three corners
repair_design_all
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.1
repair_design_all
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage cts
