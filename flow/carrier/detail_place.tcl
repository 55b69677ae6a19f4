# Port buffers, electrical repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_2_scan.odb
read_sdc $::env(CARRIER_SDC)
set_carrier_rc
estimate_parasitics -placement

# repair_design leaves a constant net alone, and the func SDC holds scan_en
# low. Freed here, its net to every scan cell and clock gate gets a tree.
unset_case_analysis [get_ports scan_en]

# Every port that switches gets a buffer. buffer_ports skips the inputs under
# case analysis, so scan_mode gets its own by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets scan_mode] \
    -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
# The port buffers took the pin diodes along with the ports' loads.
source [file join [file dirname [info script]] .. common edge_diodes.tcl]
puts "pin diodes back on their ports' nets: [reconnect_pin_diodes]"

repair_design
write_db $build/3_3_repair.odb

# The port buffers and the fanout trees come after global placement, and the
# legaliser packed them into the top of the interface column at up to 99%,
# which the detailed router could not finish. Taken out and placed again
# incrementally, they spread with the cells around them.
set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output|fanout|wire)[0-9]+$|/fanout[0-9]+$|^scan_mode_port_buffer$} [$inst getName]]} {
        $inst setPlacementStatus NONE
        incr replaced
    }
}
puts "buffers placed again: $replaced"
global_placement -incremental -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement

# SRAM inputs ask for up to 1 ns of hold at the slow corner. Delay cells go
# on each input that falls short, beside its pin just outside the halo, where
# they keep the pin's own wire short. The tree is not built yet, so this
# covers the macro's own hold time; repair after the tree does the rest.
set hold_target 0.05
set hold_cells 0
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -hierarchical */u_macro/A_*] {
    if {[get_property $pin direction] ne "input" || [string match */A_CLK [get_full_name $pin]]} {
        continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $hold_target} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] > ([$macro yMin] + [$macro yMax]) / 2} {
        set y [expr {[$macro yMax] / double($dbu) + 12.0}]
    } else {
        set y [expr {[$macro yMin] / double($dbu) - 12.0}]
    }
    for {set count 0} {$count < 3 && $slack < $hold_target} {incr count} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list $x $y] \
            -buffer_name sram_hold_$hold_cells -net_name sram_hold_net_$hold_cells
        incr hold_cells
        set slack [get_property $pin slack_min]
    }
}
puts "SRAM input hold: $hold_cells delay cells"

# Spare cells, about 1% of the partition's, most of them by the register
# block and the tracker
source [file join [file dirname [info script]] .. common spare_cells.tcl]
set spares [place_spare_cells {u_regs/* 6 u_tracker/* 6 u_delay_path/* 4 u_header_check/* 2 u_fifo/* 1 u_gearbox/* 1}]
puts "spare cells: $spares"

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid
global_connect

# The wrapper cells (clock mux and clock gates) must come through as
# instantiated. They are not set dont_touch, because timing-driven placement
# then fails to buffer the nets into them.
foreach master {sg13g2_mux2_2 sg13g2_slgcp_1} {
    set kept [llength [get_cells -hierarchical -filter "ref_name == $master" */u_cell]]
    puts "wrapper cells $master: $kept"
}
if {[llength [get_cells -hierarchical -filter "ref_name != sg13g2_mux2_2 && ref_name != sg13g2_slgcp_1" */u_cell]]} {
    error "a wrapper cell was resized"
}

write_db $build/3_place.odb
