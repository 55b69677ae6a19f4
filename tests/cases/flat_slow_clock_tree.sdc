# Functional constraints with every clock buffer and clock wire 2.5 times as
# slow late. scripts/clock_report.tcl must find rx_clk insertion over 2.7 ns.
source [file join [file dirname [file normalize [info script]]] .. .. constraints brx.func.sdc]

set_timing_derate -late -clock -cell_delay 2.5
set_timing_derate -late -clock -net_delay 2.5
