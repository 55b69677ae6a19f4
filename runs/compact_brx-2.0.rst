Compact layout, builds before the release (c18, t34, t34a, t34b, t35)
=====================================================================

c18 and t34 are the first build of the compact layout (``LAYOUT=compact``)
in the working ``build/`` at e209d4b, with the top's clock-pin slew repair
fixed in its first tree stage (below). They are not a clean run. c18
signs off. t34 passes every sign-off check but one capacitance limit.
t34a and t34b run the clock ECO again on t34's second ECO database with
the capture-row pads, and t35 runs the top's ECO stages again on t34's
routed database with the split toward a port and the pads (sections at
the end). The clean run that followed, c19 and t36, is in
`Release brx-2.0 <release_brx-2.0.rst>`_.

Floorplan
---------

========================== ======================== ========================
figure                     brx-1.1 (c16, t32)       compact (c18, t34)
========================== ======================== ========================
partition                  978.72 x 990.36 um       1,038.72 x 933.66 um
partition area             969,285 um2              969,811 um2
partition utilization      51.9%                    51.8%
top outline                6,426.24 x 1,285.20 um   6,142.56 x 1,228.50 um
top area                   8,259,004 um2            7,546,135 um2
top cells (synthesis)      413,362 um2              412,264 um2
merge band                 793.14 um                890.10 um
entry region               771.84 um                151.20 um
register port box          160 x 160 um             205 x 125 um
========================== ======================== ========================

The tree stage of t34 stopped once with EST-0104 (inconsistent parasitics
state) in the estimate after the clock-pin slew repair, whose first round
had upsized one driver and buffered two. brx-1.1's runs never mixed the two
in one round. The repair now buffers only in a round without upsizing,
which left brx-1.1's rounds as they were, and the stage then ran through.

Global route (t34)
------------------

Global routing ended with no overflow on any layer. The spine carries 616
nets over the middle section's west edge on Metal3 and Metal5 (53% of their
1,188 tracks) and 453 over its east edge (38%), against 626 (53%) and 462
(39%) in t33 (``make top-spine``). The flow's own timing at global route:

================================ ================ ================
figure                           t33              t34
================================ ================ ================
setup, slow                      +0.097 ns        +0.153 ns
hold, fast                       +0.066 ns        +0.099 ns
SRAM lead, FS0 to FS3            0.422 to 0.468   0.443 to 0.498
top register spread, slow        0.422 ns         0.524 ns
partition pins, slow             2.655 to 2.684   2.595 to 2.674
================================ ================ ================

P0 and P3 stay at the ends of the trunk's branches and are not padded;
P1 and P2 are, as in t32. Nine clock gates now span more than 600 um
across the wider band (582 registers on the wide tap, against 256 in t33),
and their trees set the latest registers.

Sign-off
--------

============================== =================== ===================
figure                         c18                 t34
============================== =================== ===================
verdict                        SIGNOFF PASS        FAIL on electrical
                               (recorded)          only
setup, slow                    +0.932 ns           +0.101 ns
hold, worst corner             +0.081 ns           +0.045 ns
IR drop                        0.064%              0.095%
wire length                    1,206,372 um        3,833,459 um
power (sign-off's)             23.46 mW            128.02 mW
drc                            passes              passes
============================== =================== ===================

t34's one miss::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire16937/X 317.6 fF (at most 300)

``wire16937`` is a ``sg13g2_buf_1`` at (917, 19) um in the port rows under
P0 that drives the output port ``cfg_rdata[26]`` on the west edge alone.
The ECO splits only nets with cell loads, so the two nets to ports over
the limit stayed whole through every round. The fix is a split toward the
port in the ECO, which needs the ECO stages and sign-off again.

The clock ECO left the frame-store SRAMs 0.26 to 0.43 ns ahead of their
capture rows, less than in t32 (0.43 to 0.46 ns), with setup met by
+0.101 ns. The stricter antenna deck passes on both GDS, with 4 gates in
the partition and 6 at the top between 200 and 220 and none over 220. The
scan shift passes on both final databases (chains of 831, 832, 831 and 832
cells, and 1225 each at the top) and so does the four-state run.

Flat timing
-----------

``make handoff`` timed both levels' sign-off netlists and SPEF flat. The
t32 figures other than setup and hold are its flat ones from the README's
targets table. It passes in both modes at both corners, and the TopMetal2 check and the
routed partition's floorplan check pass.

================================== ============= ============= ==========
figure                             t32           t34 (flat)    limit
================================== ============= ============= ==========
setup, slow (t32: sign-off)        +0.075 ns     +0.101 ns     0
hold, fast (t32: sign-off)         +0.065 ns     +0.045 ns     0
core_clk insertion, latest         4.65 ns       4.807 ns      5.1 ns
core_clk skew, block               0.721 ns      0.676 ns      0.8 ns
core_clk skew, partition           0.371 ns      0.348 ns      0.5 ns
rx_clk insertion, capture flops    1.34 ns       1.38 ns       2.7 ns
lane spread, late, slow / fast     0.09 / 0.03   0.108 / 0.035 0.6 ns
================================== ============= ============= ==========

The latest register is behind FS3's capture gate (seven levels, 4.807 ns).
The lane spread is read from the lanes report (late data less late clock,
over the 17 flops of each lane).

Not run on t34: the standalone SDC check and ``make power``.

Capture rows padded in the clock ECO (t34a, t34b)
-------------------------------------------------

In t34 the floor of the SRAM clocks (the latest top register less
0.71 ns, for the block's skew limit) held FS0's and FS1's SRAMs at
3.91 ns on the estimate, while their capture rows begin at 4.24 and
4.28 ns; FS2's and FS3's rows begin 0.1 ns later. Each capture row is the
tree of one clock gate (the bank's ``u_capture_gate``), with two spare
flops on FS0's and FS3's trees as well, so the clock ECO now pads a row
that leads its SRAM by less than 0.45 ns plus the 0.05 ns tolerance at
that gate's clock input, up to the latest top register
(``flow/top/eco_clock.tcl``). t34a and t34b ran the clock ECO stage alone
on a copy of t34's build (``eco_more.odb`` and its extraction, c18's
views, 4 threads), so their databases were not carried on.

================== ============= ============= ============= =============
SRAM lead, slow    FS0           FS1           FS2           FS3
================== ============= ============= ============= =============
t34                0.321         0.263         0.418         0.432
t34a               0.551         0.500         0.539         0.441
t34b               0.551         0.505         0.418         0.432
================== ============= ============= ============= =============

t34a pads FS0's to FS2's rows (a delay cell on FS1's, a ``sg13g2_buf_2``
on the others) and left setup at +0.101 ns at slow and hold at +0.040 ns
at fast on its extraction (t34: +0.101 and +0.045). The latest top
register moved from 4.578 to 4.586 ns. FS3's row holds the block's latest
registers, so it takes no pad. t34b also aimed the SRAM targets a
tolerance below the lead and padded only rows below the lead itself; FS2
then took no pad and lost its gain, so t34a's rule was kept.

ECO stages again with the split toward a port (t35)
---------------------------------------------------

t35 is the working build again: c18 rebuilt at bf96540 (the floorplan
comment only; its final DEF equals the clean run's c19), and the top's ECO
stages from t34's routed database, which did not change.

* The first ECO's second round split ``wire16937``'s net at 0.320 pF
  toward ``cfg_rdata[26]`` with two buffers. After the first ECO one net
  stood over 290 fF, and after the second ECO two, among them
  ``u_carrier1/out_data[12]`` at the 300 fF limit; after the clock ECO no
  pin is over 300 fF at slow (one over 290 fF).
* The first clock ECO with row pads (5f0f6e2) stopped when its script was
  edited while it ran, since OpenROAD reads a script as it runs; it is not
  counted. Run again, it and the next version (01cf5ae) each left one row
  pad's net unrouted (``row_pad_net_017712``, ``row_pad_net_017705``),
  and the final stage stopped on it. In both, a pad had been inserted and
  removed again at the same gate within the incremental global route; in
  01cf5ae, putting every net without wires back on the incremental route's
  list did not mend it. The clean run's first two attempts stopped the
  same way.
* 79a36b3 gives each row one pad, sized up from ``sg13g2_buf_2`` and never
  removed, and no pad where the row's latest register lies within 0.10 ns
  of the latest top register (FS3). The final stage and the GDS then ran
  through. Its final DEF, netlist and clock ECO report equal the clean
  run's t36.

================================ ============= ============= =============
figure (flow, extracted, slow)   t34           t35           limit
================================ ============= ============= =============
SRAM lead FS0 / FS1              0.321 / 0.263 0.463 / 0.523 plan 0.45
SRAM lead FS2 / FS3              0.418 / 0.432 0.545 / 0.441 plan 0.45
latest top register              4.578 ns      4.599 ns
earliest SRAM clock              3.946 ns      3.953 ns
setup, slow                      +0.101 ns     +0.083 ns     0
hold, fast                       +0.045 ns     +0.049 ns     0
pins over 300 fF                 1             0             0
================================ ============= ============= =============

FS3 stays 9 ps short of the plan's lead: its row holds the block's latest
registers, and its SRAM stands at the floor.
