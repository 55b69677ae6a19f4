Top from placement to GDS (t5 to t10)
======================================

These runs take ``brx`` from placement through the clock trees
(``flow/top/cts.tcl``), global and detailed routing (``flow/top/route.tcl``),
an ECO on extracted wires (``flow/top/eco.tcl``), fill (``flow/top/final.tcl``)
and streaming (``make top-gds``). t5 to t7 use the routed partition's views of
c6, and t8 and t9 those of c7. Figures are at the slow corner with 5% OCV
unless a corner is named.
Stage figures are the flow's own estimates, and the sign-off figures come
from ``signoff run`` on the final database and GDS.

Partition views
---------------

The partition's abstract closed TopMetal1 over the whole block, so the top's
straps over its supply pins lay in the obstruction. ``abstract.tcl`` now
checks that the routed partition has nothing on TopMetal1 but its VDD and
VSS straps (signal wires, other special nets, cell pins and obstructions,
ports) and then drops the TopMetal1 layer from the LEF's OBS. A typical view
was added, each view in a session of its own. The three views differ as
they should; the first entry of the ``out_data[0]`` clock-to-output table is
2.074 ns at slow, 1.353 ns at typical and 0.933 ns at fast.

Clock trees
-----------

``core_clk`` enters at the west end on a ``buf_16`` and runs east in the
spine with a ``buf_16`` every 400 um to a hub at the middle of the strip
(x = 3607.7 um). From the hub two branches of six equal stages run west to
P0 and east to P3, so the partition pins, 5.6 mm of trunk from the port,
need no long pads. P1 and P2 hang off the branches halfway and are padded
to the latest pin. The top's registers hang on four taps (middle ungated,
middle clock gates, west spine, east spine), each built by
``clock_tree_synthesis -clk_nets`` with the gated nets listed, and each
padded so that its registers' mean sits 1.64 ns after the partition pins,
the partition's own mean insertion. Each frame-store SRAM has a tap of its
own, padded until its clock leads the first register of its capture row by
0.3 ns. The four ``rx_clk`` ports each get one ``buf_8`` right at the pin,
for the port-buffer rule; nothing else is in those nets. The taps are
balanced on placement estimates in the tree stage and again on the global
route.

At global route (t8) the arrivals were:

::

   slow core_clk partition pins                 4  2.944 to 3.015 ns, mean 2.985, spread 0.071
   slow core_clk top registers               4803  4.363 to 5.090 ns, mean 4.623, spread 0.727
   slow ..._bank_slice_3_u_sram_u_macro             SRAM 4.555 ns, capture row from 4.895, lead 0.339
   slow rx_clk0                                     0.152 ns at the partition pin
   fast core_clk partition pins                 4  1.428 to 1.499 ns, mean 1.466, spread 0.071
   fast core_clk top registers               4803  2.057 to 2.438 ns, mean 2.177, spread 0.381

With the partition's 1.48 to 1.72 ns inside, core insertion is at most
5.09 ns here, against 5.1, and the registers of the whole block spread over
0.73 ns, against 0.8. Both are close to their limits on this estimate. The
extracted wires of the sign-off run are faster (mean 4.16 ns at slow). rx
insertion is about 0.15 ns at the top and 1.11 ns inside, 1.27 ns in all
against 2.7 ns.

Global route
------------

t5: the first global route ended with 105 overflows (10 on Metal3, 21 on
Metal4, 74 on Metal5), all on and beside FS2 and FS3:

::

   Metal5          1024634        176177           17.19%             1 /  0 / 74
   Total           2764236        535652           19.38%             2 /  1 / 105

FS3's bus reaches the band on Metal5 alone, straight over FS2. Metal4 and
Metal5 now keep 0.05 and 0 of their tracks for the global router in the
route stage (0.15 before), which left one overflow (t6). In t6, though,
setup read -4.47 ns and hold -2.63 ns: 31 registers of FS2's capture row
and FS3's had clock arrivals up to 8.28 ns against a mean of 4.65 ns. The
global placer had left part of FS2's capture row in the channel between FS2
and FS3, on the macro's far side, so its data and its capture clock crossed
FS2 and were sent round it. The tree stage now mirrors such cells of the
inner macros (FS1 and FS2) into the band before the tree is built (50 cells
in t7, 26 in t8), and the global route was clean at once.

t7: repair at global route reached -0.313 ns, but taking out the rebuffer
chains afterwards, as the placement and tree stages do, left -0.527 ns, and
the stage stopped before detailed routing. The route stage no longer strips
chains. In t8 (the same flow, rerun from synthesis) repair ended at
-0.280 ns (TNS -0.448 ns) with hold at +0.097 ns, on the time base's 32-bit
add, which reads about 0.6 ns worse on this estimate than on placement
estimates. The stage lets up to 0.35 ns through for that reason. Detailed
routing reached zero violations in about 6 minutes, and three antenna
rounds left one net, the trunk net into the SRAM feed.

Sign-off of t8 (so_brx_1)
-------------------------

``signoff run`` without drc and the function group (bench, coverage,
mutants, gatesim) gave 18 passes, among them equiv, rtl, structure, lvs,
ir (0.11%), power (125.2 mW with each partition at 22.9 mW), macros, grid,
levels and the timing setup checks:

::

   fail setup/func/slow_1p08V_125C: -0.071865 ns, u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[34] to ...capture_data[34]
   fail hold/func/fast_1p32V_m40C: -0.090758 ns, u_merge.merge_data[30]$_DFF_P_/Q to ...bank_slice[2].u_sram.u_macro/A_DIN[30]
   fail hold/shift/slow_1p08V_125C: -1.6641 ns, u_cfg_port.xfer_wdata[24]$_DFFE_PP_/Q to u_core_regs.access_wdata[24]$_DFFE_PP_/D
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.1997 ns (at most 1.2), u_cfg_port.cfg_ack$_DFFE_PN0P_/CLK at 1.92, mean 4.119
   fail capacitance/func/slow_1p08V_125C: 53 pins over; worst u_time_base.g_copy[0].held[22]$_DFF_PN0_/Q 513.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 48 pins over; worst partition_diode_2141/A 4.345 ns (at most 2.507)
   fail nets: 1 nets break an antenna rule: core_clock_feed_9_clock on Metal2 at clock_pad_014667/A (ratio 247.53, at most 200.00)
   fail rules/Metal_Spacing/Metal2: 5 in routing/violations.txt: clock_pad_net_015168 and partition_rst_n[0]

The shift-mode misses have one cause: the cfg_clk mux took its test clock
from the entry buffer, so in shift mode the cfg_clk registers were clocked
about 2.2 ns ahead of the core registers. The electrical misses come from
the step to extracted wires and from the antenna diodes, which were added
after repair. The crossings had no entries yet; they are now listed in
``signoff/brx.toml``.

ECO (t9)
--------

``eco.tcl`` works on the routed database with its own extraction. It gives
the cfg_clk mux's test input a tap of its own, padded by the cfg_clk tree's
func-mode delay (1.80 ns) to the core registers' extracted mean (4.07 ns),
puts a diode beside each of the 37 trunk inputs, and repairs slew,
capacitance, setup and hold on the extracted wires. An incremental detailed
route stopped on wires kept at FS1's off-grid pins (DRT-1010), so every
signal net is routed again from a new global route. On its own extraction
(nominal RC) t9 read:

::

   slow core_clk partition pins                 4  2.484 to 2.537 ns, mean 2.502, spread 0.053
   slow core_clk top registers               4803  3.854 to 4.464 ns, mean 4.111, spread 0.609
   slow setup WNS -0.091 ns, TNS -0.105 ns; hold WNS 0.081 ns, TNS 0.000 ns
   fast setup WNS 3.391 ns, TNS 0.000 ns; hold WNS -0.049 ns, TNS -0.055 ns

Core insertion is then at most 4.46 ns and the block's registers spread over
0.61 ns (partition registers at 3.96 to 4.26 ns). The shift-mode port skew
and hold misses are gone in so_brx_2, and the crossings pass with the
entries now in ``signoff/brx.toml`` (so_brx_3, crossings alone). But t9 was
saved after its final extraction, which drops the router's patches, and
so_brx_2 found 7,800 Min_Area markers on Metal2 (1,306 on Metal3, 727 on
Metal4). ``eco.tcl`` now saves the database before that extraction; this
was not run again. t8 therefore stays the best routed database.

=====================================  ==================  ==================
figure                                  t8 (so_brx_1)       t9 (so_brx_2)
=====================================  ==================  ==================
setup func slow / typ / fast (ns)       -0.072 / +2.62 /    -0.739 / see
                                        +3.45               report
hold func slow / fast (ns)              -0.087 / -0.091     pass / -0.063
hold shift slow (ns)                    -1.664              pass
port skew shift, slow (ns)              2.20                pass
clock pin slew at typical               pass                162.6 ps (6 pins)
slew / capacitance pins over (slow)     48 / 53             31 / 18
antenna nets                            1                   1
router markers                          5                   about 9,800
crossings                               119 unlisted        pass (so_brx_3)
core_clk mean arrival, slow (ns)        4.16
cell area without fill (um2)            558,628
utilization with macros                 62.3%
static IR drop                          0.11%
power, workload (mW)                    125.2
=====================================  ==================  ==================

Most of the remaining slew misses are on ``scan_mode``, which the flow holds
at 0 by case analysis, so that ``repair_design`` never buffers it; it runs
from the west pins to all four partitions, with a diode beside each
partition pin (4.36 ns at the slow corner). It needs a buffer tree by hand,
as the partition's flow gives its own ``scan_mode`` pin. t9's worst setup
path runs from the register port's request synchronizer through a fanout
tree that the new route stretched (a ``buf_1`` driving 352 fF).

The picture ``brx_routed.png`` shows Metal2 to TopMetal1 of the t10 GDS,
drawn by ``flow/top/picture.py`` in KLayout (``make top-picture``).

t10: the ECO saved in order
---------------------------

``make top-gds`` ran the committed flow again from the tree onward, with
``eco.tcl`` saving its database before the final extraction. The route was
the same as t8's and the ECO gave the same repairs as in t9 (setup -0.091 ns
and hold -0.049 ns on its own extraction), and the router's patches stayed
in place. Sign-off (so_brx_t10, without drc and the function group) now
passes routing and crossings. Its timing, electrical, clocks and antenna
figures equal t9's, and each is a row of ``signoff/pending``:

::

   fail setup/func/slow_1p08V_125C: -0.73947 ns, u_core_regs.u_req_sync.stage2$_DFF_PN0_/Q to u_core_regs.access_wdata[22]$_DFFE_PP_/D
   fail hold/func/fast_1p32V_m40C: -0.063456 ns, u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]
   fail slew/func/slow_1p08V_125C: 31 pins over; worst partition_diode_2141/A 4.356 ns (at most 2.507)
   fail nets: 1 nets break an antenna rule: clknet_4_9__leaf_u_staging2.g_word[6].slot_clk on Metal2 (ratio 210.83, at most 200.00)

What failed or went unchecked
-----------------------------

The drc check and the function group (bench, coverage, mutants, gatesim)
were not run on the top's layout; bench, coverage and mutants pass in CI on
the same RTL. The ECO has not been run again since its save was moved ahead
of the extraction. ``goals`` fails only because the bench did not run
(bench_merge_load_pct), and ``record`` because ``runs/signoff.csv`` has no
row for ``brx``. Flat timing across both levels was run on t8 only
(``handoff.rst``); the t9 figures above rest on the top's own extraction
and the partition's views, which take nominal extracted wires.
