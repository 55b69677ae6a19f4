# Carrier partition, scan shift

# The tester drives core_clk at 25 MHz. The rx clock mux selects it too, so
# both trees run on this one clock.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode selects the test clock at the rx clock mux and holds the internal
# resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan cell takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] brx_carrier.common.sdc]

# The chains run from the tester through the top's west pins to this block and
# back. The tester and the top's path to either pin take up to 16 ns of the
# 38.8 ns left after uncertainty.
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 16.0 $scan_inputs
set_input_delay {*}$scan_arrival -min 0.0 $scan_inputs
set_output_delay {*}$scan_arrival -max 16.0 $scan_outputs
set_output_delay {*}$scan_arrival -min 0.0 $scan_outputs

# Functional ports hold still during a shift but stay timed, at half the period
# on the top's side.
set shift_inputs [concat $credit_inputs $release_inputs $register_inputs [get_ports core_rst_n]]
set shift_outputs [concat $word_outputs $release_outputs $register_outputs]
set_input_delay {*}$scan_arrival -max 20.0 $shift_inputs
set_input_delay {*}$scan_arrival -min 0.0 $shift_inputs
# The carrier pins come from the demodulator, not the tester, and reach only
# the D pins of the capture flops, which take their scan input while scan_en
# is high. They count as asynchronous during a shift, bound to half the
# period, and their hold is not checked: the rx tree lies a mux behind the
# core tree here, and nothing that they drive is sampled. The input delay of 0
# only gives the bound a start, as for rx_rst_n.
set_input_delay -clock scan_clk 0.0 $carrier_inputs
set_max_delay 20.0 -ignore_clock_latency -from $carrier_inputs
set_false_path -hold -from $carrier_inputs
set_output_delay {*}$scan_arrival -max 20.0 $shift_outputs
set_output_delay {*}$scan_arrival -min 0.0 $shift_outputs

# Carrier reset
# scan_mode holds the synchronizers' outputs inactive, so the pin reaches only
# their own clears and the carrier-reset synchronizer's input, all on the
# rising edge. The whole path keeps 20 ns, half the cycle: the top takes
# 16 ns of that up to this pin and the partition keeps 4 ns from it, its
# share in func mode as well. This replaces the common bound.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rx_rst_n]
