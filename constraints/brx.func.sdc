# Bonding receiver top, functional mode
source /opt/signoff/sdc.tcl

# core_clk, 117.5 MHz
create_clock -name core_clk -period 8.5106 [get_ports core_clk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded carrier clocks, each from its own demodulator
foreach n {0 1 2 3} {
    create_clock -name rx_clk$n -period 10.0 [get_ports rx_clk$n]
}
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk*]

# cfg_clk, the control processor's peripheral clock
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Test controls
# Both are static outside test: scan_mode low selects the functional clocks at
# the clock muxes and lets every reset through, scan_en low keeps the chains in
# capture and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# The specification's 300 fF on any driven net sits below most of the
# Liberty's own limits, so repair is given it here.
set_max_capacitance 0.300 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Carrier ports, against the forwarded clock at the pin
foreach n {0 1 2 3} {
    set carrier [get_ports [list rx_data$n\[*\] rx_frame$n]]
    set_input_delay -clock rx_clk$n -max 4.5 $carrier
    set_input_delay -clock rx_clk$n -min 1.5 $carrier
}

# Egress
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.4 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports egr_ready]
set egress [get_ports {egr_valid egr_data[*] egr_keep[*] egr_last}]
set_output_delay {*}$core_outside -max 3.8 $egress
set_output_delay {*}$core_outside -min 0.0 $egress

# Register port
set cfg_outside [at_mean_arrival cfg_clk]
set request [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 8.0 $request
set_input_delay {*}$cfg_outside -min 0.0 $request
set response [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 8.0 $response
set_output_delay {*}$cfg_outside -min 0.0 $response

# Register port crossing
# The request is synchronized into core_clk while address, write data and
# write enable stay held, and the acknowledge is synchronized back while the
# read data stays held. One core period keeps the held bits settled before the
# two-stage synchronizers can pass the handshake on.
set_max_delay 8.5106 -from [get_clocks cfg_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 8.5106 -from [get_clocks core_clk] -to [get_clocks cfg_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# in every domain that it clears. The bound, one period of the fastest clock
# it reaches, keeps the assertion within a cycle at every flop.
set_max_delay 8.5106 -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 20.0 -from [get_ports cfg_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports cfg_rst_n]

# The carrier resets are synchronized inside each partition, where the bound
# ends at the partition pin, and on the cfg_clk side for STATUS.
set carrier_resets [get_ports {rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay 10.0 -to [get_pins {u_carrier*/rx_rst_n}] -ignore_clock_latency
set_max_delay 10.0 -from $carrier_resets -to [get_clocks cfg_clk] -ignore_clock_latency
set_false_path -hold -from $carrier_resets

# Scan ports
# The chains carry data only in shift mode, where these ports are timed
# against scan_clk. Here they are bounded alone, because a partition's first
# chain may begin in its rx_clk domain and no functional transfer uses them.
set_max_delay 8.5106 -from [get_ports {scan_in[*]}] -ignore_clock_latency
set_max_delay 8.5106 -to [get_ports {scan_out[*]}] -ignore_clock_latency
