# Partition brx_carrier: modes, port budgets, scan and crossings, for both layouts

[[mode]]
name = "func"
sdc = ["constraints/brx_carrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_carrier.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets of the partition, the top's share outside. The word outputs
# cross the spine to the merge with no register, so the outside keeps most
# of the period there.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [1.5, 4.5]
against = "pin"

[[timing.port]]
name = ["out_valid", "out_sof", "out_data*"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["out_credit", "tb_time*", "dly_target*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["dly_max*", "dly_valid", "reg_ack", "reg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Shift: the scan ports at the tester's budget, every other port loose, at
# the 40 ns scan clock
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["core_rst_n", "out_credit", "tb_time*", "dly_target*", "reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["out_valid", "out_sof", "out_data*", "dly_max*", "dly_valid", "reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# The carrier reset is asynchronous; its input delay of 0 only gives its
# set_max_delay a start
[[timing.port]]
name = ["rx_rst_n"]
input_ns = [0.0, 0.0]

# The carrier pins are asynchronous during a shift, in the same way
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["shift"]
input_ns = [0.0, 0.0]

# Scan is stitched after global placement. Functional mode holds scan_en low;
# shift is checked by our own chain flush.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their ports are stitched by the flow after global placement"

# A chain passes from the rx tree to the core tree through one latch, open
# while the launching clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the rx and core clock trees"

# Carrier FIFO pointers. The top bit of a Gray pointer equals the binary one,
# and synthesis names that register after the binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_binary[3]", "u_fifo.read_gray", "u_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.bank[*].value"]
to = ["u_fifo.read_beat"]
reason = "FIFO words read only behind the synchronized write pointer"

# Resets. scan_mode bypasses the synchronizers in test modes, which our own
# scan simulation covers.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "carrier reset asserted asynchronously and released through synchronizers on core_clk"

# The FIFO's write side leaves reset with its read side on core_clk, so that
# it needs no carrier clock edge after a release. At the first carrier edge
# after the release only the write pointer's bit 0 can change, since the FIFO
# is empty and both synchronizers hold zero, so an edge that meets the release
# steps the pointer or leaves it. The same release clears capture_armed on
# the rising edge, which enables every write: an edge that meets the release
# sets it at once or at the next edge, and it has the rest of the half cycle
# to the writing falling edge to settle. The bench releases every reset with
# the carrier clock stopped and with it running, and at 50, 25 and 10 MHz
# with a strobe captured just before the release.
[[crossing]]
scheme = "other"
from = ["u_fifo_reset_sync.stage2"]
to = ["capture_armed", "u_fifo.discarding", "u_fifo.u_read_pointer_sync.stage1", "u_fifo.u_read_pointer_sync.stage2", "u_fifo.write_binary", "u_fifo.write_gray"]
modes = ["func"]
reason = "FIFO write side and its arming flop released on core_clk; only the Gray pointer's bit 0 can change at the first carrier edge, and the arming flop settles within the half cycle before the write"
