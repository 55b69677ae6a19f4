# Functional constraints with rx_data0[3] arriving 1 ns later than the rest of
# its lane, as a longer board trace would. scripts/clock_report.tcl must find
# lane 0's spread over 0.6 ns.
source [file join [file dirname [file normalize [info script]]] .. .. constraints brx.func.sdc]

set_input_delay -clock rx_clk0 -max 5.5 [get_ports {rx_data0[3]}]
set_input_delay -clock rx_clk0 -min 2.5 [get_ports {rx_data0[3]}]
