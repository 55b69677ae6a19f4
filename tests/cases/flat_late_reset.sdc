# Shift constraints with rx_rst_n3 driven 17 ns after the edge and every cell
# of u_carrier2 eight times as slow late. scripts/flat_timing.tcl must find the
# top's share of rx_rst_n3 and the partition's share of rx_rst_n2 over their
# budgets.
source [file join [file dirname [file normalize [info script]]] .. .. constraints brx.shift.sdc]

set_input_delay -clock scan_clk 17.0 [get_ports rx_rst_n3]
set_timing_derate -late -cell_delay 8.0 [get_cells u_carrier2/*]
