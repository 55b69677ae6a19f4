# Floorplan of the top: outline, partitions and frame store, keep-outs, pins
source [file dirname [info script]]/setup.tcl

read_top_lefs
read_top_libs
read_verilog $build/synth.v
link_design brx
read_sdc [file normalize constraints/brx.func.sdc]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# ABC's buffers go, repair_design buffers afresh after placement.
remove_buffers

# Scan flops in place of plain ones, ahead of the grid
scan_replace

set block [ord::get_db_block]
set partitions [macros brx_carrier]
set banks [macros $sram]
if {[llength $partitions] != 4 || [llength $banks] != 4} {
    utl::error FLW 1 "expected 4 partitions and 4 frame-store SRAMs, found [llength $partitions] and [llength $banks]"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# The SRAMs stand on end, so their long side is upright.
set sram_master [[lindex $banks 0] getMaster]
set sram_width [um [$sram_master getHeight]]
set sram_height [um [$sram_master getWidth]]

set site_width 0.48
set row_height 3.78

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline: the partitions with the spine above them set the height, and the
# 5:1 strip then sets the width.
set height [expr {2 * $core_margin_y + [snap [expr {$port_rows + $macro_halo}] $row_height] \
    + [snap $partition_height $row_height] + $spine_height}]
set width [snap [expr {$aspect_ratio * $height}] $site_width]

# Middle section: the band gets the area that its cells need at the band
# density, less the rows above the SRAMs. The west entry region takes the
# rest of the strip.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set grown_area [expr {1.15 * $cell_area}]
set columns_width [expr {4 * $sram_width + 2 * $sram_channel}]
set above_srams [expr {$columns_width * ($partition_height - $sram_height - $macro_halo)}]
set band_width [snap [expr {($grown_area / $band_density - $above_srams) / $partition_height}] $site_width]
set fixed [expr {2 * $core_margin_x + 4 * $partition_width + 4 * $partition_channel + $columns_width}]
set entry_width [expr {$width - $fixed - $band_width}]
if {$entry_width < $entry_open} {
    set band_width [expr {$band_width + $entry_width - $entry_open}]
    utl::warn FLW 2 "the strip leaves the band [format %.1f $band_width] um, short of its density"
}

# Macros, west to east, each on the site grid so that their pins meet the
# tracks. The entry region takes what is left at the west end.
set order {part 0 R0 part 1 R0 sram 0 R90 sram 1 R90 sram 2 R270 sram 3 R270 part 2 MY part 3 MY}
set offsets {}
set x 0.0
foreach {kind index orient} $order {
    if {$kind eq "part"} {
        set size $partition_width
        set gap $partition_channel
    } else {
        set size $sram_width
        set gap [expr {$index % 2 == 0 ? $sram_channel : ($index == 1 ? $band_width : $partition_channel)}]
    }
    lappend offsets $x
    set x [snap [expr {$x + $size + $gap}] $site_width]
}
set span [expr {[lindex $offsets end] + $partition_width}]
set west [expr {floor(($width - $core_margin_x - $span) / $site_width + 1e-9) * $site_width}]
set entry_width [expr {$west - $core_margin_x}]
set band_width [expr {[lindex $offsets 4] - [lindex $offsets 3] - $sram_width}]
set middle_width [expr {[lindex $offsets 6] - [lindex $offsets 1] - $partition_width}]

puts [format "floorplan: outline %.2f x %.2f um (%.3f:1)" $width $height [expr {$width / $height}]]
puts [format "floorplan: partition %.2f x %.2f, spine %.2f, channels %.1f" \
    $partition_width $partition_height $spine_height $partition_channel]
puts [format "floorplan: cells %.0f um2 (%.0f with 15%% growth), band %.2f um at %.0f%%, middle %.2f um, entry %.2f um" \
    $cell_area $grown_area $band_width [expr {100 * $band_density}] $middle_width $entry_width]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_top_routing

set y [expr {$core_margin_y + [snap [expr {$port_rows + $macro_halo}] $row_height]}]
set placements {}
foreach {kind index orient} $order offset $offsets {
    if {$kind eq "part"} {
        set inst [lindex $partitions $index]
    } else {
        set inst [lindex $banks $index]
    }
    set x [expr {$west + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placements [$inst getName] [format %.2f $x]
}
puts "floorplan: macros at $placements"

set top_of_partitions [expr {$y + $partition_height}]
set band_left [expr {$west + [lindex $offsets 3] + $sram_width}]
set band_right [expr {$west + [lindex $offsets 4]}]

# Keep-outs: a halo on every macro, no rows under it, and a placement
# blockage over it, since the global placer reads neither of the first two
foreach inst [concat $partitions $banks] {
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max(0.0, [um [$box xMin]] - $macro_halo)}] [expr {max(0.0, [um [$box yMin]] - $macro_halo)}] \
        [expr {min($width, [um [$box xMax]] + $macro_halo)}] [expr {min($height, [um [$box yMax]] + $macro_halo)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between the SRAM pairs are for the outer macro's pin cells.
# The global placer put band logic there in t24, whose nets then ran round
# the inner macro, so it gets none. The halos close the channels between
# SRAMs and partitions already.
foreach {outer inner} {0 1 3 2} {
    set outer_box [[lindex $banks $outer] getBBox]
    set inner_box [[lindex $banks $inner] getBBox]
    set x1 [expr {min([um [$outer_box xMax]], [um [$inner_box xMax]]) + $macro_halo}]
    set x2 [expr {max([um [$outer_box xMin]], [um [$inner_box xMin]]) - $macro_halo}]
    create_blockage -region [list $x1 [um [$outer_box yMin]] $x2 [expr {[um [$outer_box yMax]] + $macro_halo}]] \
        -max_density $sram_channel_max_density
}

# The spine over the partitions keeps room for repeaters, the broadcast
# registers and the clock trunk. West of P0 it starts at the open column.
set core_top [expr {$height - $core_margin_y}]
foreach {west east} {0 1 2 3} {
    set west_box [[lindex $partitions $west] getBBox]
    set east_box [[lindex $partitions $east] getBBox]
    set x1 [expr {min([um [$west_box xMin]], [um [$east_box xMin]])}]
    set x2 [expr {max([um [$west_box xMax]], [um [$east_box xMax]])}]
    if {$west == 0} {
        set x1 [expr {$core_margin_x + $entry_open}]
    }
    create_blockage -region [list $x1 $top_of_partitions $x2 $core_top] -max_density $spine_max_density
}

# The rest of the entry region, below the spine, stays free.
set entry_east [expr {[um [[[lindex $partitions 0] getBBox] xMin]] - $macro_halo}]
create_blockage -region [list [expr {$core_margin_x + $entry_open}] $core_margin_y $entry_east $top_of_partitions]

# The port rows are open under each carrier's pins and in the middle. Under
# the rest of the partitions they stay nearly empty for the repeaters of the
# carrier resets, which run along the south edge to the STATUS register in
# the entry region.
set open_spans [list [list $core_margin_x [expr {$core_margin_x + $entry_open}]] \
    [list [expr {$band_left - $sram_width - $sram_channel - $sram_width}] [expr {$band_right + 2 * $sram_width + $sram_channel}]]]
foreach inst $partitions {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[string match rx_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [um [$box xMin]] [um [$box xMax]]
        }
    }
    lappend open_spans [list [expr {[tcl::mathfunc::min {*}$xs] - 20.0}] [expr {[tcl::mathfunc::max {*}$xs] + 20.0}]]
}
set x $core_margin_x
set port_top [expr {$core_margin_y + $port_rows}]
foreach span [lsort -real -index 0 $open_spans] {
    lassign $span x1 x2
    if {$x1 > $x} {
        create_blockage -region [list $x $core_margin_y $x1 $port_top] -max_density 10
    }
    set x [expr {max($x, $x2)}]
}
if {$x < [expr {$width - $core_margin_x}]} {
    create_blockage -region [list $x $core_margin_y [expr {$width - $core_margin_x}] $port_top] -max_density 10
}

# Pins: each carrier's group under its partition's own pins
proc place_port {bterm layer x y size} {
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary -placed_status
}

set placed {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_} [$bterm getName]]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "brx_carrier"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        utl::error FLW 3 "[$bterm getName] reaches no partition pin"
    }
    set box [$target getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    place_port $bterm Metal2 $x 0 {0.2 1.0}
    lappend placed [$bterm getName]
}

# Egress on the north edge, above the middle of the band
proc ports_named {patterns} {
    global block
    set bterms {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} { continue }
            $bterm getName
        }]] {
            lappend bterms [$block findBTerm $name]
        }
    }
    return $bterms
}

set egress [ports_named {egr_valid egr_ready egr_last egr_keep* egr_data*}]
set pitch 1.92
set x [snap [expr {($band_left + $band_right) / 2.0 - [llength $egress] * $pitch / 2.0}] $site_width]
set layer Metal2
foreach bterm $egress {
    place_port $bterm $layer $x $height {0.2 1.0}
    set x [expr {$x + $pitch}]
    set layer [expr {$layer eq "Metal2" ? "Metal4" : "Metal2"}]
}

# West edge: clock, reset and test at the height of the spine, where the
# trunk and the test lines run east; the register port lower down, in the
# entry region.
proc west_group {names y_center} {
    set bterms [ports_named $names]
    set pitch 2.52
    set y [snap [expr {$y_center + [llength $bterms] * $pitch / 2.0}] 0.42]
    foreach bterm $bterms {
        place_port $bterm Metal3 0 $y {1.0 0.2}
        set y [expr {$y - $pitch}]
    }
}

west_group {core_clk core_rst_n scan_mode scan_en scan_in* scan_out*} \
    [expr {$top_of_partitions + $spine_height / 2.0}]
west_group {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} \
    [expr {$top_of_partitions / 2.0}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 4 "port [$bterm getName] has no place"
    }
}

# One tie cell per SRAM pin that the wrapper ties off
set tie_lib [get_name [get_property [lindex [get_lib_cell sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 2 $tie_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 $tie_lib/sg13g2_tiehi/L_HI

# The SRAMs' ties are fixed in the first free sites beside their pins. Left
# to the global placer, those of the outer macros ended up in the band, and
# about 200 extra nets a macro crossed its neighbour.
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set fixed_ties 0
foreach bank $banks {
    set box [$bank getBBox]
    set east [expr {[$bank getOrient] eq "R90"}]
    set edge [expr {$east ? [$box xMax] + [dbu $macro_halo] : [$box xMin] - [dbu $macro_halo]}]
    set used {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set tie ""
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tie [$other getInst]
            }
        }
        if {$tie eq "" || [llength [$net getITerms]] != 2} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set row_y [expr {[dbu $core_margin_y] + int(($pin_y - [dbu $core_margin_y]) / [dbu $row_height]) * [dbu $row_height]}]
        set row [lindex [dict get $rows_by_y $row_y] 0]
        set site [dbu $site_width]
        set tie_width [[$tie getMaster] getWidth]
        if {[dict exists $used $row_y]} {
            set step [dict get $used $row_y]
        } else {
            set step 0
        }
        dict set used $row_y [expr {$step + $tie_width}]
        if {$east} {
            set x [expr {int(ceil(double($edge + $step) / $site)) * $site}]
        } else {
            set x [expr {int(floor(double($edge - $step - $tie_width) / $site)) * $site}]
        }
        $tie setOrient [$row getOrient]
        $tie setLocation $x $row_y
        $tie setPlacementStatus FIRM
        incr fixed_ties
    }
}
puts "floorplan: $fixed_ties SRAM ties fixed beside their pins"

save_stage floorplan
