Compact layout, first build (c18, t34)
======================================

c18 and t34 are the first build of the compact layout (``LAYOUT=compact``)
in the working ``build/`` at e209d4b, with the top's clock-pin slew repair
fixed in its first tree stage (below). They are not a clean run. c18
signs off. t34 passes every sign-off check but one capacitance limit, so
brx-2.0 is not released yet.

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
