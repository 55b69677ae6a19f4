Carrier partition from placement to GDS (c3 to c6)
===================================================

These runs take ``brx_carrier`` from the placed database of c2 through the
clock trees (``flow/carrier/cts.tcl``), global and detailed routing with fill
(``flow/carrier/route.tcl``), streaming with KLayout and the views for the
top (``make carrier-views``). Figures are at the slow corner with 5% OCV
unless a corner is named. Stage figures come from the flow's own
estimates, and the sign-off figures from ``signoff run`` on the final
database and GDS.

Clock trees
-----------

The core tree is built with clusters of 8 sinks and a buffer every 100 um,
for the kit's fanout limit of 8, and reaches the registers between 1.79 and
2.07 ns (placement estimate). The builder left three things that we
take out by script after it:

* It balances the SRAMs against the registers with chains of ``buf_16``
  delay buffers, which put SRAM 1's clock 0.08 ns after the mean of its
  capture row. The last buffers of each chain are removed until the SRAM
  clock leads the earliest capture flop at both corners. Extracted, the
  SRAM clocks now lead their rows' mean by 0.24 ns at slow and 0.08 ns at
  fast.
* It also balances the test input of the rx clock mux with 20 delay
  buffers, although the mux is no sink. In shift mode that put the rx tree
  2.5 ns behind the core tree (``port_skew/shift`` 2.49 ns in the first
  sign-off run), so the chain is removed too.
* One branch point of the ``out_clk`` tree drove 16 buffers. Each such net
  now gets one buffer for every 8 loads.

The rx capture flops hang on the first level of the rx tree, 0.6 ns ahead
of the FIFO's write side behind its inverter and clock gates. Buffers in
front of them bring them to the write side's mean, so that the capture
flops, the only rx registers on port paths, sit at the clock's mean
arrival. The rx clock mux is moved next to the ``rx_clk`` pin before the
tree is built.

Routing the top of the interface column
---------------------------------------

The first global route (c3) failed with 3,248 overflows, 2,213 of them on
Metal4, nearly all in the top 190 um of the interface column:

::

   Metal2   58767   37227   63.35%   1 /  4 /  664
   Metal4  145062   46656   32.16%   1 /  9 / 2213
   Total   478515  166405   34.78%  10 / 15 / 3248

Every wire between the registers under the north pins and the logic band
runs down that column beside SRAM A, whose Metal1 to Metal4 are closed. A
count of the nets with pins on both sides of a line across the column gave
573 at y = 920 um, against 18 vertical tracks in each of its 25 gcells at
the kit's usual adjustments (0.65 on Metal2, 0.15 on Metal4). The cells
there were packed to 85%, and to 99% in an 80 x 50 um patch under the
register and time pins, because the port buffers and the scan-enable tree
arrive after global placement and the legaliser packs them beside the pins.

Lower adjustments only moved the problem into the detailed router. With 0.2
on Metal2 and none on Metal4, global routing ended with 3 overflows, and
with 0.1 it was clean (c4), but detailed routing then stalled in that patch
at 1,704 violations after six iterations and about an hour. A partial
placement blockage over the column top brought its density to 44 to 53% but
spread the release logic's 32-bit compare, and placed setup fell from +1.08
to -2.19 and -3.72 ns, so it was dropped. Region adjustments could not keep
the usual values outside the column, because over an SRAM they wrap the
capacity around.

The fix (c5) is in ``detail_place.tcl``: after ``repair_design`` the 903
port and fanout buffers are unplaced and placed again by incremental global
placement. The column top fell from 85% to 66% of cell area, the patch from
99% to 67%, and the nets across y = 920 um from 573 to 286. With the kit's
usual adjustments the global route was clean at once, and detailed routing
reached zero violations in about 15 minutes.

Sign-off and the fixes that followed
------------------------------------

The first sign-off run on c5 failed in timing, clocks and electrical:

::

   fail hold/func/fast_1p32V_m40C: -0.078767 ns, ...g_slot[0].entry[0]$_DFF_P_/Q to ...u_bank0/u_macro/A_DIN[0]
   fail hold/shift/slow_1p08V_125C: -2.372 ns, rx_data[2] to u_capture/beat[2]$_DFF_P_/D
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.4929 ns (at most 1.2)
   fail slew/func/slow_1p08V_125C: u_tracker/ring[3].u_gate/u_cell/GATE 1.255 ns (at most 1)
   fail fanout/func/slow_1p08V_125C: clkbuf_0_u_delay_path/out_clk/X 16 (at most 8)

The SRAM inputs read +0.27 ns of hold at global route and -0.10 ns once
extracted, so their clock pins now carry 0.3 ns more hold uncertainty while
hold is repaired at global route. The slew miss came from an antenna diode
added after repair, so that repair runs with 30% slew and 20% capacitance
margins. The shift-mode hold on the carrier pins is not a real check,
because the capture flops take their scan input during a shift: the shift
SDC now treats those pins as asynchronous with a 20 ns bound. Chain 0 opens
on the rx tree, which lies about 0.5 ns behind the scan clock's mean in
shift mode, and its scan input gets two delay cells. The mux chain and the
16-load branch point are described above.

Results
-------

=====================================  ==================  ==================
figure                                 c5, first sign-off  c6
=====================================  ==================  ==================
setup func slow / fast (ns)            +0.656 / +1.297     +0.605 / +1.280
hold func slow / fast (ns)             -0.052 / -0.079     +0.205 / +0.061
setup shift slow (ns)                  +3.001              +1.075
hold shift slow / fast (ns)            -2.372 / -1.072     +0.205 / +0.061
global route overflow                  0                   0
router violations, DRC markers         0, 0                0, 0
core_clk registers, slow (ns)          1.48 to 1.70        1.48 to 1.72
rx insertion at capture, slow / fast   1.10 / 0.47         1.11 / 0.48
rx lane spread, slow / fast (ns)       0.03 / 0.01         0.03 / 0.01
port skew core / rx / scan, slow (ns)  0.15 / 0.03 / 2.49  0.14 / 0.03 / 0.52
cell area without fill (um2)           402,390             401,461
utilization with macros                73.3%               73.2%
static IR drop                         0.08%               0.08%
power, workload (mW)                   23.6                23.1
=====================================  ==================  ==================

Clock arrivals and the lane spread are from the flow's extracted views
(``reports/7_views_*.rpt``, no port drivers). The rx insertion counts from
the partition's ``rx_clk`` pin, so the top's share of the 2.7 ns comes on
top. The core registers' spread is 0.24 ns at slow and 0.12 ns at fast,
within the 0.5 ns of a partition.

The picture ``brx_carrier_routed.png`` shows Metal1 to TopMetal1 of the
c6 GDS, drawn by ``flow/carrier/picture.py`` in KLayout.

The sign-off run on c6 passes 25 checks, among them slack, clocks,
electrical, routing, antenna, drc, lvs, ir and power:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL brx_carrier (not signed off): 25 passed; failed: equiv, rtl, structure, crossings, record

What failed or went unchecked
-----------------------------

The remaining failures are in the sign-off configuration, which this flow
does not write. The scan cells, scan ports and the lockup latch have no
``[[inserted]]`` and ``[[allow]]`` entries, so ``equiv`` and ``rtl`` find
3,316 registers with other next states and ``structure`` finds one latch.
The 151 crossings of the FIFO and the reset synchronizers had no
``[[crossing]]`` entries, and ``runs/signoff.csv`` had no row yet. With
those entries added, c6 passed sign-off (``SIGNOFF PASS``, 29 checks). The DRC
run left out the density rules and the extra rules, and both views take
nominal extracted wires, because the platform's extraction rules have one
process corner.

c7: the FIFO fix
----------------

A bench case showed that a FIFO overflow followed by a pause of the carrier
clock joined the next fragment's beats to the cut one (see the
verification document, design faults found). The FIFO's write side now
drops every beat after a lost one up to the next strobe, which adds one
register and a few gates in the rx domain. The whole partition flow ran
again from synthesis with no other change, in about 20 minutes at 8
threads, and converged at once:

=====================================  ==================  ==================
figure                                  c6                  c7
=====================================  ==================  ==================
synthesized cells (sign-off count)      15,706              15,793
global route, setup / hold slow (ns)                        +0.231 / +0.226
router violations, antenna              0, 0                0, 0
setup func slow (ns, sign-off)          +0.605              +0.585
hold, worst corner (ns, sign-off)       +0.061              +0.041
core_clk registers, slow (ns)           1.48 to 1.72        1.47 to 1.69
rx insertion at capture, slow / fast    1.11 / 0.48         1.09 / 0.46
rx lane spread, slow / fast (ns)        0.03 / 0.01         0.014 / 0.006
SRAM clock ahead of its row, slow       0.24                0.32 / 0.37
cell area without fill (um2)            401,461             400,770
power, workload (mW)                    23.1                22.9
=====================================  ==================  ==================

Sign-off on c7 passes all 30 checks that apply (``signoff_brx_carrier.rst``).
The DRC run leaves out the density rules, as before.
