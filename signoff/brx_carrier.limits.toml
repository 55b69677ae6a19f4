# Carrier partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size is 15,000 cells; synthesis settings alone move the count by half
cells = 30000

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

# forwarded carrier clock, up to 100 MHz
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# two 512x64 delay-line SRAMs
[[goal]]
figure = "macro_area_um2"
min = 300000

# outline at RTL freeze: 52% utilization of the partition at its floorplan
[[goal]]
figure = "die_area_um2"
max = 970000
