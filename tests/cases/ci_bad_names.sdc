# Deliberately bad constraints: the partition's func SDC plus a budget on a
# port that does not exist. scripts/ci_place_check.tcl must refuse it.
source constraints/brx_carrier.func.sdc
set_input_delay -clock core_clk 1.0 [get_ports rx_valid]
