# Carrier partition floorplan: scan swap, outline, macros, pins and power grid

source [file join [file dirname [info script]] setup.tcl]
read_carrier_lefs
read_verilog $build/synth.v
link_design brx_carrier
set block [ord::get_db_block]

# Synthesis shares one tie cell between all constant pins; give each its own.
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# ABC's buffers go; repair_design buffers the placed netlist afresh.
remove_buffers

# scan swap, before the grid: scan_replace crashes once the grid exists
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# cell area of the scan netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
    error "expected two delay-line SRAMs, found [llength $macros]"
}

# Outline. The SRAMs stack on the west side with the logic band between them,
# and the interface column runs full height on the east side, toward the merge.
# Utilization counts standard cells over the core less the SRAMs and halos.
set site_width 0.48
set row_height 3.78
set utilization 0.52
set halo 10.0
# The interface column's width is the layout's setting: 180 um in brx-1.1's
# partition (base), 240 um in the compact derivative's lower, wider one. At
# 52% and c18's 331,048 um2 of cells the compact partition then needs 245
# rows (969,811 um2, under the specification's 970,000 um2), and about
# 960 um2 more cells would add a row. A 230 um column needs 247 rows
# (968,177 um2), and 137 um2 more cells would add a 248th; 250 um misses.
set column_width [dict get {base 180.0 compact 240.0} $::env(CARRIER_LAYOUT)]
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] * 1e-3}]
set sram_height [expr {[$sram_master getHeight] * 1e-3}]

set core_width [expr {ceil(($sram_width + $halo + $column_width) / $site_width) * $site_width}]
set keepout [expr {2 * ($sram_width + $halo) * ($sram_height + $halo)}]
set core_area [expr {$cell_area / $utilization + $keepout}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]
puts [format "outline: utilization %.1f%% of the core less SRAMs and halos" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $keepout)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid; the platform's pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM A at the north edge in R0 and SRAM B at the south edge in MX, both with
# their pins toward the logic band
set core_top [expr {$margin_y + $core_height}]
place_macro -macro_name [[lindex $macros 0] getName] -orientation R0 \
    -location [list $margin_x [expr {$core_top - $sram_height}]]
place_macro -macro_name [[lindex $macros 1] getName] -orientation MX \
    -location [list $margin_x $margin_y]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# halos: no rows within 10 um of a macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
set column_left [expr {$margin_x + $core_width - $column_width}]
set column_middle [expr {$column_left + $column_width / 2}]

# carrier group on the south edge, under the capture flops, clock in the middle
set carrier_pins {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend carrier_pins "rx_data\[$bit\]"
}
lappend carrier_pins rx_frame rx_clk rx_rst_n
foreach bit {8 9 10 11 12 13 14 15} {
    lappend carrier_pins "rx_data\[$bit\]"
}
set_io_pin_constraint -pin_names $carrier_pins -group -order \
    -region bottom:[expr {$column_middle - 20}]-[expr {$column_middle + 20}]

# Core-side groups on the north edge at the top of the column, from west to
# east: test, clock and reset, register bus, time and release, then the words,
# nearest the merge.
set north_groups [list \
    [get_ports {core_clk core_rst_n scan_mode scan_en scan_in[*] scan_out[*]}] \
    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
    [get_ports {tb_time[*] dly_target[*] dly_target_valid dly_max[*] dly_valid}] \
    [get_ports {out_credit out_valid out_sof out_data[*]}]]
set north_count 0
foreach ports $north_groups {
    incr north_count [llength $ports]
}
set left $column_left
foreach ports $north_groups {
    set right [expr {$left + $column_width * [llength $ports] / $north_count}]
    set_io_pin_constraint -pin_names [lmap port $ports {get_name $port}] \
        -region top:[format %.2f $left]-[format %.2f $right]
    set left $right
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] pdn.tcl]

write_db $build/2_floorplan.odb
