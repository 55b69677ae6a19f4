# Bonding receiver top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic is 14,000 cells; synthesis settings alone move the count by half
cells = 28000

[limits]
# 3% static drop per rail, shared between partition and top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# scan shift, from the one test clock on core_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

# forwarded carrier clocks, up to 100 MHz
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# control processor's peripheral clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# carrier ports, against the forwarded edge at the pin
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [1.5, 4.5]
against = "pin"

# egress to the packet switch
[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["egr_valid", "egr_data*", "egr_keep*", "egr_last"]
modes = ["func"]
output_ns = [0.0, 3.8]

# register port
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 8.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# four carriers at full rate fill 85% of the merge's cycles
[[goal]]
figure = "bench_merge_load_pct"
min = 85.0

# outline at RTL freeze: the 5:1 strip around four partitions, the frame store and the spine
[[goal]]
figure = "die_area_um2"
max = 8260000

# a delay-line read reaches the egress port within 11 core cycles with no contention
[[goal]]
figure = "bench_read_to_egress_cycles"
max = 11
