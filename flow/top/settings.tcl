# Settings of the top's stages

# base (brx-1.1's layout) or compact (brx-2.0's)
set layout $::env(TOP_LAYOUT)

# outline
set aspect_ratio 5.0
set core_margin_x 10.08
set core_margin_y 11.34

# About 400 wires cross the spine just west of the middle. Metal3 and Metal5
# give 2.38 tracks/um each, 3.21/um after the global-route adjustments below,
# and at half of that the wires need 249 um, which is 66 rows. The placed top
# has 568 there, 73% of those tracks, and routes globally without overflow.
set spine_height 249.48

# Three rows along the south edge, under the partitions' halos, hold the
# carrier ports' input buffers right under the partition pins.
set port_rows 11.34

# Of the west entry region, only a column beside the west pins takes cells:
# the register port, cfg_clk logic and the clock and reset entry. The rest is
# what the 5:1 strip leaves over, and it is kept free so that the core's
# registers stay in the middle section.
set entry_open 40.0

# Plain channels between partitions, and between a partition and the middle
set partition_channel 20.0

# Middle section, west to east: FS0 and FS1 stand on end with their pins to
# the east, the merge band, then FS2 and FS3 with their pins to the west. The
# channel between FS0 and FS1 (and FS3 and FS2) holds the hold delay cells,
# ties and buffers of the outer macro's pin edge.
set sram_channel 40.0

# global placement density in those channels, which repair may fill later
set sram_channel_max_density 1.0

# density of the band's cells, with 15% growth for scan, repair and the tree
set band_density 0.5

# keep-out around every macro, for pin access and the TopMetal1 straps
set macro_halo 10.0

# smallest side of the box that holds the register port's synchronizer and
# held request registers, and its density
set register_port_box 160.0
set register_port_density 0.45

# The compact layout's partitions are 57 um lower, and a square box 20 um
# above FS0 would reach 30 um over their north edge, where the spine's west
# buses turn down into the band. There the box keeps its area at 125 um high.
if {$layout eq "compact"} {
    set register_port_height 125.0
}

# Repeaters, broadcast registers and the clock trunk only, in the spine over
# the partitions
set spine_max_density 15.0

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_layer TopMetal1
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# power grid
set strap_width 2.2
set strap_pitch 75.6

# placement
set place_density 0.55

# scan
set scan_chains 4
set scan_balance 0.10
set scan_first_port 16

# clock trees
# The core trunk runs in the spine from the west port to a hub at the middle
# of the strip, and from there west and east to the partitions' core_clk
# pins. A buf_16 every 400 um keeps the trunk's slew near 0.2 ns at the slow
# corner with the placement's clock wire estimate.
set trunk_buffer sg13g2_buf_16
set trunk_step 400.0
set tap_buffer sg13g2_buf_8

# a clock gate whose registers span more than this (um) is balanced apart
set wide_gate_extent 600.0

# The routed partition reaches its registers 1.48 to 1.72 ns after its
# core_clk pin at the slow corner, 1.64 ns on the mean. The top's registers
# are aimed at that mean, so that the block's registers all arrive together.
set partition_core_insertion 1.64

# The compact partition's registers arrive 0.095 ns later on the mean (1.670
# against 1.575 ns in the routed partition's own clock report), so the top
# aims its registers that much later there.
if {$layout eq "compact"} {
    set partition_core_insertion 1.735
}

# Each frame-store SRAM clock leads its read capture row by this much at the
# slow corner. The read path has only about 0.6 ns to spare, and at 0.3 ns
# of lead FS2 and FS3 read -0.39 ns at global route in t13. The SRAM's
# inputs ask for up to 1 ns of hold, which the lead takes from them; hold
# repair at all three corners pads them back.
set sram_clock_lead 0.45

# taps are padded until they lie this close to their target
set balance_tolerance 0.05
