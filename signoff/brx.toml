include = "signoff/brx.limits.toml"
design = "designs/brx.json"

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "brx_carrier"
lef = "build/brx_carrier/brx_carrier.lef"
gds = "build/brx_carrier/final.gds"
lib = { slow = "build/brx_carrier/brx_carrier_slow.lib", fast = "build/brx_carrier/brx_carrier_fast.lib" }

# Shift-mode budgets of our own: the tester's pins, at the 40 ns scan clock
[[timing.port]]
name = ["scan_in*", "rx_clk*", "rx_data*", "rx_frame*", "egr_ready", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["scan_out*", "egr_valid", "egr_data*", "egr_keep*", "egr_last", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 16.0]
