# Layout revision 2 of the top, in metal alone: EGRESS_HELD and the new ID
# on brx-1.1's final database. Spare cells and their tie nets are
# reconnected, and only the nets whose pins changed are routed again. No
# cell is added, removed, moved or resized.
source [file dirname [info script]]/setup.tcl
set out $::env(REV2_BUILD)
file mkdir $out/reports $out/logs

read_db $build/final.odb
set_top_routing
set block [ord::get_db_block]

# The detailed router reads filler cells' rails as obstructions, and stood
# at 4648 violations with them in place. They are taken out for routing and
# placed again afterwards, in the same places under the same names.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "revision 2: no cell $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "revision 2: no net $name in the start database"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "revision 2: $inst/$pin is not connected"
    }
    return [$net getName]
}

# The patch names cells and nets of brx-1.1's netlist, so each one that it
# reads is checked first: a start that is not brx-1.1 stops the stage here.
proc expect {inst master pins} {
    set cell [find_inst $inst]
    if {[[$cell getMaster] getName] ne $master} {
        error "revision 2: $inst is [[$cell getMaster] getName], not $master"
    }
    foreach {pin net} $pins {
        if {[pin_net $inst $pin] ne $net} {
            error "revision 2: $inst/$pin is on [pin_net $inst $pin], not $net"
        }
    }
}

# Start: the read mux terms, the address decode and the egress hold-off
expect _21273_ sg13g2_a21oi_1 {A1 {cfg_target_manual\[0\]} B1 _06190_ Y _06726_}
expect _21263_ sg13g2_o21ai_1 {A1 _06706_ A2 _06716_ B1 net11489 Y _06717_}
expect _20712_ sg13g2_inv_1 {A _06006_ Y _06190_}
expect _20511_ sg13g2_nor2_1 {A {u_core_regs.access_addr\[0\]} B {u_core_regs.access_addr\[1\]} Y _05994_}
expect _21492_ sg13g2_inv_1 {A _06862_ Y _06864_}
expect _22284_ sg13g2_nor2b_1 {A net13315 B_N net4860 Y _07437_}
expect {u_egress.egr_valid$_DFFE_PN0P_} sg13g2_sdfrbpq_1 {Q net4860}
expect place13315 sg13g2_buf_2 {A net4664}
expect input4664 sg13g2_buf_1 {A egr_ready X net4664}
expect {u_core_regs.cfg_target_manual\[0\]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 \
    {CLK clknet_leaf_121_core_clock_tap_middle_registers_clock SCD {u_time_base.g_copy\[4\].held\[38\]}}
expect spare_04_9 sg13g2_sdfrbpq_1 {CLK clknet_leaf_121_core_clock_tap_middle_registers_clock}
expect {u_core_regs.state\[3\]$_DFF_PN0_} sg13g2_sdfrbpq_1 {}

# _06864_ is the top register write (ACCESS, a write, address below 0x100),
# _05994_ is address bits 1:0 both low, _06190_ is address 0x01 in bits
# 7:0, and _07437_ is egr_valid with egr_ready low.
foreach net {_06864_ _06190_ _05994_ _07437_ _06706_} {
    find_net $net
}
set reset [pin_net {u_core_regs.state\[3\]$_DFF_PN0_} RESET_B]
set scan_enable [pin_net {u_core_regs.cfg_target_manual\[0\]$_DFFE_PN0P_} SCE]
set chain_before [pin_net {u_core_regs.cfg_target_manual\[0\]$_DFFE_PN0P_} SCD]

# Spare cells used, each with its new function and connections, output last.
# Group 00 to 04 stand by the register block, 14 by the staging of carrier 1
# and 20 by egress.
set patch {
    spare_01_0 sg13g2_inv_2   "address bit 4 inverted"
        {A {u_core_regs.access_addr\[4\]} Y rev2_address4_n}
    spare_00_6 sg13g2_nor2_1  "address bits 3:2 both low"
        {A {u_core_regs.access_addr\[2\]} B {u_core_regs.access_addr\[3\]} Y rev2_address3_2_low}
    spare_00_7 sg13g2_nor2_1  "address bits 6:5 both low"
        {A {u_core_regs.access_addr\[5\]} B {u_core_regs.access_addr\[6\]} Y rev2_address6_5_low}
    spare_01_6 sg13g2_nor2_1  "address bit 7 low, bit 4 high"
        {A {u_core_regs.access_addr\[7\]} B rev2_address4_n Y rev2_address7_4}
    spare_01_4 sg13g2_nand2_1 "address bits 3:0 not 0"
        {A _05994_ B rev2_address3_2_low Y rev2_address_low_n}
    spare_01_5 sg13g2_nand2_1 "address bits 7:4 not 1"
        {A rev2_address6_5_low B rev2_address7_4 Y rev2_address_high_n}
    spare_01_7 sg13g2_nor2_1  "address 0x10 in bits 7:0"
        {A rev2_address_low_n B rev2_address_high_n Y rev2_select}
    spare_03_4 sg13g2_nand2_1 "no write to EGRESS_HELD"
        {A _06864_ B rev2_select Y rev2_clear_n}
    spare_20_2 sg13g2_buf_2   "egress hold-off, repeater by egress"
        {A _07437_ X rev2_holdoff_far}
    spare_14_2 sg13g2_buf_2   "egress hold-off, repeater on the way"
        {A rev2_holdoff_far X rev2_holdoff}
    spare_04_8 sg13g2_mux2_1  "EGRESS_HELD kept unless written"
        {S rev2_clear_n A0 spare_04_low A1 rev2_held X rev2_keep}
    spare_03_8 sg13g2_mux2_1  "EGRESS_HELD set by a hold-off"
        {S rev2_holdoff A0 rev2_keep A1 rev2_holdoff X rev2_held_next}
    spare_04_9 sg13g2_sdfrbpq_1 "EGRESS_HELD register"
        {D rev2_held_next RESET_B {$reset} SCE {$scan_enable} SCD {$chain_before} Q rev2_held}
    spare_04_5 sg13g2_nand2_1 "EGRESS_HELD read term, inverted"
        {A rev2_select B rev2_held Y rev2_held_read_n}
    spare_04_0 sg13g2_inv_2   "EGRESS_HELD read term"
        {A rev2_held_read_n Y rev2_held_read}
    spare_01_8 sg13g2_mux2_1  "ID bit 1 set at address 0x01"
        {S _06190_ A0 _06706_ A1 _06190_ X rev2_id_bit1}
}

# Pins of existing cells moved to the new nets: the ID term of read bit 0
# gives way to EGRESS_HELD, read bit 1 gains the ID term, and the chain
# passes through the new register ahead of cfg_target_manual[0].
set moves {
    _21273_ B1 rev2_held_read
    _21263_ A1 rev2_id_bit1
    {u_core_regs.cfg_target_manual\[0\]$_DFFE_PN0P_} SCD rev2_held
}

# Connections before the change, to find the nets that it touches
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc connect_pin {inst pin name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match rev2_* $name]} {
            error "revision 2: no net $name in the start database"
        }
        set net [odb::dbNet_create $block $name]
    }
    set iterm [[find_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        return $name
    }
    if {$old ne "NULL"} {
        set dont_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $dont_touch
    }
    set dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $dont_touch
    return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

remove_fillers
set table [open $out/reports/eco_rev2_cells.txt w]
puts $table "# spare cell, group, master, new function, pin: net before -> net after"
global_route -start_incremental
foreach {inst master function pins} [subst -nocommands -nobackslashes $patch] {
    set cell [find_inst $inst]
    if {[[$cell getMaster] getName] ne $master} {
        error "revision 2: $inst is [[$cell getMaster] getName], not $master"
    }
    set dont_touch [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set changes {}
    foreach {pin name} $pins {
        set old [connect_pin $inst $pin $name]
        lappend changes "$pin: $old -> $name"
    }
    $cell setDoNotTouch $dont_touch
    regexp {^spare_([0-9]+)_} $inst -> group
    puts $table "$inst\tgroup $group\t$master\t$function\t[join $changes {, }]"
}
foreach {inst pin name} $moves {
    set old [connect_pin $inst $pin $name]
    puts $table "$inst\t-\t[[[find_inst $inst] getMaster] getName]\tpin moved\t$pin: $old -> $name"
}
close $table

# Wires of every net whose pins changed are routed again; the spare tie
# nets lose pins, so they are among them.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
}
set list [open $out/reports/eco_rev2_nets.txt w]
puts $list [join [lsort $rerouted] "\n"]
close $list
puts "revision 2: [llength $rerouted] nets routed again"

# The router neither rips up nor repairs a dont_touch net, and the spare
# tie nets are dont_touch; they are freed while routing and held again after.
set held_nets {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}

# Global route of the changed nets, with the route stage's adjustments
set_top_adjustments
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_rev2_congestion.rpt

# Antennas on the new wires are fixed by jumpers to a higher layer near the
# gate, since a diode would be a new cell. The repair leaves its global
# routes behind as wires, which the detailed router takes as routed, so
# these are destroyed and only the guides are kept.
repair_antennas -jumper_only
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The incremental detailed route leaves clock trunk nets, which have a
# non-default rule, open at their pins though untouched (15 nets in the
# first attempt here), so they are routed afresh as in brx-1.1's ECO rounds.
set trunk {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend trunk [$net getName]
    }
}
set list [open $out/reports/eco_rev2_trunk.txt w]
puts $list [join [lsort $trunk] "\n"]
close $list
puts "revision 2: [llength $trunk] clock trunk nets routed afresh"

write_guides $out/eco_rev2.guide
grt::clear_route_guides
read_guides $out/eco_rev2.guide

# A pin without an access point (DRT-1231) on a net that the change did not
# touch stops the router: that net's wires are destroyed and the route
# runs again, up to three times.
proc route_changed_nets {} {
    global out
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/reports/eco_rev2_drc.rpt \
            -output_maze $out/eco_rev2_maze.log -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set destroyed 0
        foreach {line inst term} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $output] {
            set cell [$block findInst $inst]
            if {$cell eq "NULL"} {
                set cell [$block findInst [string map {\\ {}} $inst]]
            }
            if {$cell eq "NULL"} {
                continue
            }
            set net [[$cell findITerm $term] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "revision 2: wires of [$net getName] destroyed after DRT-1231 at $inst/$term"
                incr destroyed
            }
        }
        if {!$destroyed} {
            error "revision 2: detailed route failed and names no net with wires: $message"
        }
        write_guides $out/eco_rev2.guide
        grt::clear_route_guides
        read_guides $out/eco_rev2.guide
    }
    error "revision 2: detailed route failed in three attempts"
}
route_changed_nets

foreach net $held_nets {
    $net setDoNotTouch 1
}
set violations [check_antennas -report_file $out/reports/eco_rev2_antennas.rpt]
filler_placement $fill_cells
check_placement -verbose
global_connect

# No cell may have moved or changed.
foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]]
        || [dict get $places_before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        error "revision 2: [$inst getName] was added, moved or changed"
    }
}
if {[dict size $places_before] != [llength [$block getInsts]]} {
    error "revision 2: the number of cells changed"
}

if {![design_is_routed -verbose]} {
    error "revision 2: the top has unrouted nets"
}
source $flow_dir/../common/spare_cells.tcl
puts "spare cells: [spare_cell_count]"

# Spare cells left in each group: a cell whose output drives a net is used.
set used {}
set total {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    dict incr total $group
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict incr used $group
        }
    }
}
set groups [open $out/reports/eco_rev2_groups.txt w]
puts $groups "# spare group, cells, used, left"
foreach group [lsort [dict keys $total]] {
    set count [expr {[dict exists $used $group] ? [dict get $used $group] : 0}]
    puts $groups "$group\t[dict get $total $group]\t$count\t[expr {[dict get $total $group] - $count}]"
}
close $groups
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
