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

# Register port, core side. The synchronized request enables every held
# address and data register, and t10 placed those registers along 2.5 mm of
# the strip, so that the enable tree spanned it. They stay in one box
# beside the synchronizer, at the west end of the middle section above FS0.
set west_partition [lindex [macros brx_carrier] 1]
set first_bank [lindex [macros $sram] 0]
set box_x [expr {[um [[$west_partition getBBox] xMax]] + $partition_channel}]
set box_y [expr {[um [[$first_bank getBBox] yMax]] + $macro_halo + 10.0}]
set region [odb::dbRegion_create $block register_port]
odb::dbBox_create $region [dbu $box_x] [dbu $box_y] \
    [dbu [expr {$box_x + $register_port_box}]] [dbu [expr {$box_y + $register_port_box}]]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region register_port]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_core_regs\.(access_|u_req_sync\.)} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members < 40} {
    error "register port group: only $members registers matched"
}
puts [format "register port group: %d registers in %.0f um at %.1f %.1f" \
    $members $register_port_box $box_x $box_y]

global_placement -density $place_density -timing_driven -routability_driven

