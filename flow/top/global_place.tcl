# Global placement of the top's cells around the fixed partitions and SRAMs
source [file dirname [info script]]/setup.tcl
load_stage pdn

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Port buffers, so that each switching port sees one cell. buffer_ports
# skips scan_mode, which the SDC holds at 0.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$block findBTerm scan_mode] getNet] getName]] \
    -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

global_placement -density $place_density -timing_driven -routability_driven

# Register port, core side. The synchronized request enables every held
# address and data register, and t10 placed those registers along 2.5 mm of
# the strip, so that the enable tree spanned it. The registers, with the
# logic that drives their D pins two levels back, move into one box beside
# the synchronizer at the west end of the middle section, above FS0. The
# global placer diverges on a region this small (GPL-0304), so they are
# moved after it, and the legalizer settles them. The cfg_clk side stays
# where the placer put it: in the box its address decode lay 2.8 mm from the
# west pins, and the register port's read path missed by 2.8 ns.
set west_partition [lindex [macros brx_carrier] 1]
set first_bank [lindex [macros $sram] 0]
set box_x [expr {[um [[$west_partition getBBox] xMax]] + $partition_channel}]
set box_y [expr {[um [[$first_bank getBBox] yMax]] + $macro_halo + 10.0}]

set group {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core_regs\.(access_|u_req_sync\.)} [$inst getName]]} {
        dict set group [$inst getName] $inst
    }
}
set registers [dict size $group]
if {$registers < 40} {
    error "register port group: only $registers registers matched"
}
set level [dict values $group]
foreach step {1 2} {
    set next {}
    foreach inst $level {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $group [$cell getName]]} {
                continue
            }
            dict set group [$cell getName] $cell
            lappend next $cell
        }
    }
    set level $next
}

set area 0.0
foreach inst [dict values $group] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set side [expr {max($register_port_box, sqrt($area / $register_port_density))}]
set box_width $side
set box_height $side
set columns [expr {int(ceil(sqrt([dict size $group])))}]
set pitch_x [expr {$side / $columns}]
set pitch_y $pitch_x

# a lower box of the same area, where the settings give its height
if {[info exists register_port_height]} {
    set box_height $register_port_height
    set box_width [expr {$side * $side / $box_height}]
    set columns [expr {int(ceil(sqrt([dict size $group] * $box_width / $box_height)))}]
    set pitch_x [expr {$box_width / $columns}]
    set pitch_y [expr {$box_height / int(ceil(double([dict size $group]) / $columns))}]
}

set index 0
foreach inst [dict values $group] {
    set x [expr {$box_x + ($index % $columns + 0.5) * $pitch_x}]
    set y [expr {$box_y + ($index / $columns + 0.5) * $pitch_y}]
    $inst setLocation [dbu $x] [dbu $y]
    incr index
}
puts [format "register port group: %d registers and %d cells of their logic, %.0f um2, moved into %.0f x %.0f um at %.1f %.1f" \
    $registers [expr {[dict size $group] - $registers}] $area $box_width $box_height $box_x $box_y]

save_stage global_place
