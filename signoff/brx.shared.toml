# The top's modes, macros, budgets and allowances, shared by every
# configuration of the top

# 8.3 mm2: the DRC run alone takes over an hour on four cores
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/brx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition of the configuration's layout and its own sign-off run
[[macro]]
name = "brx_carrier"
lef = "$build/brx_carrier/brx_carrier.lef"
gds = "$build/brx_carrier/final.gds"
lib = { slow = "$build/brx_carrier/brx_carrier_slow.lib", typical = "$build/brx_carrier/brx_carrier_typ.lib", fast = "$build/brx_carrier/brx_carrier_fast.lib" }
report = "build/signoff/$partition/report.json"

# Shift-mode budgets of our own: the tester's pins, at the 40 ns scan clock.
# Scan inputs come within 4 ns, so that the top's path to the far
# partition's scan inputs fits the partition's 16 ns.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [2.0, 4.0]

[[timing.port]]
name = ["rx_clk*", "rx_data*", "rx_frame*", "egr_ready", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name = ["scan_out*", "egr_valid", "egr_data*", "egr_keep*", "egr_last", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Scan is stitched after global placement. Functional mode holds scan_en low;
# shift is checked by our own chain flush.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains and their ports are stitched by the flow after global placement"

# A chain passes between the cfg_clk and core trees through one latch, open
# while the launching clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Register port handshake: the request into core_clk and the acknowledge
# back into cfg_clk, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req", "u_core_regs.xfer_ack"]
reason = "four-phase request and acknowledge of the register port"

# Address, write data and read data stay held while the handshake is open,
# and are taken only behind the synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_we", "u_cfg_port.xfer_wdata", "u_cfg_port.xfer_addr"]
to = ["u_core_regs.access_we", "u_core_regs.access_wdata", "u_core_regs.access_addr"]
reason = "held request fields, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.xfer_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held read data, captured after the synchronized acknowledge"

# Into the partitions: the carrier resets are synchronized inside, and the
# scan inputs carry data only in shift mode. The partition's own sign-off
# checks both.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "scan_in"]
to = ["u_carrier*.rx_rst_n", "u_carrier*.scan_in"]
modes = ["func"]
reason = "carrier resets synchronized inside the partition, and scan inputs that are static outside shift"

# Resets of the top, asserted asynchronously and released through
# synchronizers. The STATUS flags of the cfg_clk side take every other
# domain's reset.
# scan_mode bypasses the synchronizers in test modes, which our own scan
# simulation covers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*", "u_core_reset.top_stage2"]
modes = ["func"]
reason = "resets released through reset synchronizers in each domain"
