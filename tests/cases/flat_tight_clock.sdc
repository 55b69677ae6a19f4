# Functional constraints with 5 ns of setup uncertainty on core_clk, which leaves
# 3.5 ns of the period. scripts/flat_timing.tcl must report negative setup slack.
source [file join [file dirname [file normalize [info script]]] .. .. constraints brx.func.sdc]

set_clock_uncertainty -setup 5.0 [get_clocks core_clk]
