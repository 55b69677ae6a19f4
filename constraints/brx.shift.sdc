# Bonding receiver top, scan shift
source /opt/signoff/sdc.tcl

# scan_clk, 25 MHz from the tester on the core_clk port
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test controls
# Both are static through a shift: scan_mode high selects scan_clk at the
# rx_clk and cfg_clk muxes and holds every internal reset inactive, scan_en
# high shifts the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Scan ports, budgets of our own: the tester drives its scan inputs within
# 10% of the shift period and samples within 40%, and holds its inputs 2 ns
# past the edge. A partition takes its scan inputs 16 ns after the edge, and
# its first chain may begin on a falling-edge register, so the tester's 4 ns
# leave the top 12 ns from its west pins to the partition pins. The far
# partition's path is about 8 ns at the slow corner.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 2.0 [get_ports {scan_in[*]}]
set_max_delay 16.0 -from [get_ports {scan_in[*]}] -to [get_pins {u_carrier*/scan_in[*]}] \
    -ignore_clock_latency
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, on the same budgets. Every register shifts in this
# mode, but the ports stay timed so that no input is left unclocked. The
# forwarded clocks reach only the partitions' clock muxes, which scan_mode
# has turned to scan_clk, so here they are inputs like the others.
set inputs [get_ports {rx_clk* rx_data*[*] rx_frame* egr_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$scan_outside -max 16.0 $inputs
set_input_delay {*}$scan_outside -min 2.0 $inputs
set outputs [get_ports {egr_valid egr_data[*] egr_keep[*] egr_last cfg_ack cfg_rdata[*]}]
set_output_delay {*}$scan_outside -max 16.0 $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs

# Resets
# scan_mode holds the synchronized resets inactive, but the ports still reach
# the synchronizers' own clears. A reset that the tester changes at a rising
# edge must settle at every clear before the next edge that clocks it.
# core_rst_n and cfg_rst_n clear rising-edge registers only, which gives them
# the whole shift cycle.
set resets [get_ports {core_rst_n cfg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay 40.0 -from [get_ports {core_rst_n cfg_rst_n}] -to [get_clocks scan_clk] -ignore_clock_latency
set_false_path -hold -from $resets

# A carrier reset reaches rising-edge registers only, but keeps half the
# cycle (20 ns), which leaves the partition its functional 4 ns behind the
# pin and the top 16 ns up to it. In flat timing the 20 ns bounds the whole
# path.
set carrier_resets [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay 20.0 -from $carrier_resets -to [get_clocks scan_clk] -ignore_clock_latency
set_max_delay 16.0 -from $carrier_resets -to [get_pins {u_carrier*/rx_rst_n}] -ignore_clock_latency
