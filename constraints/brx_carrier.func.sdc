# Carrier partition, functional mode

# core clock, 117.5 MHz
create_clock -name core_clk -period 8.5106 [get_ports core_clk]
set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded carrier clock, up to 100 MHz
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# The rx clock mux selects rx_clk, internal resets follow their synchronizers
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low outside a scan shift.
set_case_analysis 0 [get_ports scan_en]
# The case analysis above deselects the test clock at the rx clock mux, but
# all_registers and check_setup still see core_clk on the rx registers.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" */u_cell]

source [file join [file dirname [file normalize [info script]]] brx_carrier.common.sdc]

# carrier port, against rx_clk at the pin
set_input_delay -clock rx_clk -min 1.5 $carrier_inputs
set_input_delay -clock rx_clk -max 4.5 $carrier_inputs

# Words to the merge leave the output register and run up to 3 mm of spine to
# the staging register with no register between. The top keeps 6.5 ns of the
# 8.255 ns left after uncertainty, and the partition's 1.75 ns covers
# clock-to-output and the short run from the top of the interface column to
# the pins (about 0.6 ns when placed).
set core_arrival [at_mean_arrival core_clk]
set_output_delay {*}$core_arrival -max 6.5 $word_outputs
set_output_delay {*}$core_arrival -min 0.0 $word_outputs

# The other core ports meet a register on both sides. The top gets 5.0 ns for
# its own clock-to-output or setup, its repeaters along the spine and the skew
# between the two registers. The partition keeps 3.25 ns for its boundary
# register and the wire to its pin, about three times what that takes.
set_input_delay {*}$core_arrival -max 5.0 [concat $credit_inputs $release_inputs $register_inputs]
set_input_delay {*}$core_arrival -min 0.0 [concat $credit_inputs $release_inputs $register_inputs]
set_output_delay {*}$core_arrival -max 5.0 [concat $release_outputs $register_outputs]
set_output_delay {*}$core_arrival -min 0.0 [concat $release_outputs $register_outputs]

# Core reset comes from the top's reset pipeline and is released on core_clk.
set_input_delay {*}$core_arrival -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]

# Scan ports have no function here but stay timed, so that no endpoint is left
# open. The budgets are the registered ones.
set_input_delay {*}$core_arrival -max 5.0 $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max 5.0 $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs

# rx_clk to core_clk
set rx_to_core [carrier_split_crossing [carrier_crossing_pins rx_clk core_clk data]]
# The Gray write pointer enters brx_sync. 4 ns keeps every bit within half a
# core cycle, so the synchronizer samples one code or its neighbour.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [dict get $rx_to_core gray]
# The synchronizer, not a hold check, takes care of the pointer's timing.
set_false_path -hold -from [get_clocks rx_clk] -to [dict get $rx_to_core gray]
# FIFO words are read two core cycles after their pointer has crossed, so the
# same 4 ns bound keeps them settled well ahead of the read.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [dict get $rx_to_core other]
# The word is held in the FIFO while it is read, so its hold is not at risk.
set_false_path -hold -from [get_clocks rx_clk] -to [dict get $rx_to_core other]

# core_clk to rx_clk
set core_to_rx [carrier_split_crossing [carrier_crossing_pins core_clk rx_clk data]]
# The Gray read pointer enters brx_sync on the rx side, bounded as above.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [dict get $core_to_rx gray]
# The synchronizer, not a hold check, takes care of the pointer's timing.
set_false_path -hold -from [get_clocks core_clk] -to [dict get $core_to_rx gray]

# core reset into the rx side
set core_reset_to_rx [carrier_crossing_pins core_clk rx_clk async]
if {[llength $core_reset_to_rx]} {
    # The FIFO's write side leaves reset with its read side, from the core_clk
    # synchronizer. A carrier edge that meets the release can only step the
    # Gray pointer or leave it, so the clear only needs a bound, which keeps
    # the release within half a core cycle.
    set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_to_rx
    # Removal is not checked across, because release is resynchronized.
    set_false_path -hold -from [get_clocks core_clk] -to $core_reset_to_rx
}

# scan data between the trees, once the chains are stitched
set scan_sources [dict create rx_clk {} core_clk $scan_inputs]
foreach {from to} {rx_clk core_clk core_clk rx_clk} {
    set scan_pins [dict get [carrier_split_crossing [carrier_crossing_pins $from $to data [dict get $scan_sources $from]]] scan]
    if {[llength $scan_pins]} {
        # Chains pass between the trees through lockup latches, and a chain
        # opens on the rx side from its scan input. Scan data is not sampled
        # while scan_en is low, so a bound of one rx period is enough. Note
        # that the scan inputs' delay already counts from the core tree's
        # mean arrival, which this bound does not ignore.
        set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to $scan_pins
        # Shift hold is timed in shift mode, on one clock.
        set_false_path -hold -from [get_clocks $from] -to $scan_pins
    }
}
