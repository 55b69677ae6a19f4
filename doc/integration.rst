Integration notes
=================

These notes are for the chip team that places ``brx`` in the indoor-unit
chip. The block is a 6426.2 x 1285.2 um strip (run t3) that sits between the
carrier I/O bank on its south edge and the packet switch on its north edge.

Pins and edges
--------------

=================================== ======= ==========================================
group                               edge    where
=================================== ======= ==========================================
carrier N (``rx_*N``)               south   under partition N
egress (``egr_*``)                  north   above the merge band, mid-strip
register port (``cfg_*``)           west
clocks and resets                   west    ``core_clk`` from a clock pad
test (``scan_*``)                   west
=================================== ======= ==========================================

Signals and clocks use Metal1 to Metal5 only. The block's supply grid is on
TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip's power
grid, so the chip's TopMetal2 straps join the block's TopMetal1 straps by
vias. On IHP keep 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for more than 50 um (TM2.bR).

Timing at the boundary
----------------------

================================ ==================================================
interface                        budget
================================ ==================================================
carrier ports                    data and strobe change no earlier than 1.5 ns and
                                 settle no later than 4.5 ns after the forwarded
                                 rising edge, at the block pins
``egr_valid``, ``egr_data``,     3.8 ns output delay
``egr_keep``, ``egr_last``
``egr_ready``                    3.4 ns input delay
register port                    8 ns each way, on ``cfg_clk``
every port                       driven by the equal of ``sg13g2_buf_4``,
                                 loaded with 10 fF
================================ ==================================================

The carrier clocks and ``cfg_clk`` are asynchronous to ``core_clk`` and to
each other, and the block handles every crossing itself. The resets are
asynchronous and may be driven from any domain. Their minimum lengths are
in the specification's reset table. In shift mode every reset must be held
inactive, because the reset synchronizers are scan cells.

Partition budgets
-----------------

Each partition pin's budget is split between the top, which owns the path
from the block pin or the launching register to the partition pin, and the
partition, which owns the path from its pin onward. The partition's SDC
takes the top's share as its input or output delay, or as the part of a
bound that it leaves out. All figures are in ns.

=============================== ======= ============= ============= ================
partition pins                  mode    top           partition     bound
=============================== ======= ============= ============= ================
``out_valid``, ``out_sof``,     func    6.5           1.75          8.255, the core
``out_data``                                                        cycle less
                                                                    uncertainty
other core inputs and outputs   func    5.0           3.25          8.255
(``core_rst_n`` included)
``rx_rst_n``                    func    10            4             14
``rx_rst_n``                    shift   16            4             20
``scan_in``                     shift   16, of which  4             20, a falling
                                        the tester                  edge at the
                                        takes 4                     first cell
=============================== ======= ============= ============= ================

The reasons for the reset bounds are given in the specification's reset
timing. The top's sign-off checks its share at the partition pin against
the partition's Liberty view, whose checks at ``rx_rst_n`` contain the
partition's own path and clock insertion. At the slow corner these are a
setup of +0.335 ns against the falling edge of ``rx_clk`` and -0.735 ns
against ``core_clk``, so the top's share is held to 9.665 ns in func mode
and to 16.735 ns in shift mode, where only the core clock pin is clocked.
Flat timing checks the sum and each share as written.

Test
----

``scan_mode`` and ``scan_en`` must be static during a shift and come from
the chip's test controller. In shift mode the tester drives ``core_clk`` at
25 MHz. The top's chains use ``scan_in[19:16]`` and ``scan_out[19:16]``, and
partition N uses ``4N`` to ``4N+3``.

Hand-off views
--------------

``make views`` writes the top's hand-off views to ``build/views``: the GDS
(partitions and SRAMs merged in), an abstract LEF, the routed netlist, the
SDC of each mode, and SPEF and Liberty of the slow, typical and fast
corners. Each Liberty view is written in an OpenROAD session of its own
corner, with ideal drive at the ports, because with several corners loaded
the fast view would take the slow corner's clock-to-output, and the SDC's
driving cell would be counted into every arc.

The top's views carry sign-off's RC at each corner. The platform's
extraction rules have one process corner, so sign-off scales the nominal
capacitance by 1.12 at the slow corner and by 0.88 at the fast corner, and
keeps resistance nominal, with the cut layers' resistance taken from the
technology LEF. The views are extracted the same way, and each corner's
SPEF differs from the nominal one in its ``*C_UNIT`` line alone (``1.12
PF``, ``1 PF`` and ``0.88 PF``). Each Liberty view is written on its own
corner's SPEF.

The partition's views for the top (``make carrier-views``) are built the
same way, one session a corner, each on its own corner's SPEF with
sign-off's scaling. Its LEF leaves TopMetal1 open, since the partition uses
that layer only for its supply straps, which the top continues to its north
edge.

Up to run t24 the partition's views were written on nominal wires at every
corner. Against views with sign-off's scaling they differed by up to 75 ps
in clock-to-output and 28 ps in setup and hold at slow (``reg_rdata[5]``,
``reg_addr[7]``), and by up to 32 ps at fast. The top's timing on the
partition's Liberty agrees with flat timing on sign-off's own SPEF of both
levels as follows:

==================  ==========================  ===========================
figure              top, partition by Liberty   flat, both levels' SPEF
==================  ==========================  ===========================
setup, func, slow   +0.075 ns (t32 on c16)      +0.075 ns
hold, func, fast    +0.065 ns (t32 on c16)      +0.065 ns
setup, func, slow   +0.037 ns (t27 on c14)      +0.037 ns
hold, func, fast    +0.068 ns (t27 on c14)      +0.068 ns
setup, func, slow   +0.088 ns (t25 on c9)       +0.088 ns
hold, func, fast    +0.081 ns (t25 on c9)       +0.067 ns
setup, func, slow   +0.044 ns (t24 on c8)       +0.044 ns
hold, func, fast    +0.071 ns (t24 on c8)       +0.050 ns
==================  ==========================  ===========================

The worst setup path lies in the top alone. In t32, as in t27, the
worst hold path lies in the top as well, and flat timing agrees with the
top's sign-off to the picosecond; inside the partitions flat hold at fast
reads +0.090 ns against +0.083 ns for the partition alone. In t25 flat hold at
fast was 14 ps tighter than the top's sign-off read through the views on
sign-off's RC (21 ps on the nominal views of c8), so an integrator who
times the chip with the views should keep that margin.

The per-lane skew report of the hand-off is the lane table of
``make handoff`` (``build/handoff/flat/func_CORNER/lanes.rpt``): for each
carrier, the spread of data arrival minus clock arrival over its 17
capture flops at the slow and fast corners, from flat timing of both
levels' sign-off netlists and SPEF. The release holds it, and the clock
report beside it, under ``reports/``.

Constraints for each corner
---------------------------

The project's own SDC (``top/brx.func.sdc`` and ``top/brx.shift.sdc``)
counts the egress, register-port and scan budgets from each clock's mean
register arrival, which the sign-off tool measures on the layout while the
SDC is read, so they need that tool's helper. For integration, ``make sdc``
writes the SDC of both levels with these arrivals resolved, one file for
each level, mode and corner, because the arrivals differ between corners
(in t32 ``core_clk`` reaches the top's reference register 4.41 ns late at
slow and 1.94 ns at fast).

========================================== ============ =========== ================
file                                       level        mode        corner
========================================== ============ =========== ================
``top/brx.func.slow.sdc``                  brx          functional  slow_1p08V_125C
``top/brx.func.fast.sdc``                  brx          functional  fast_1p32V_m40C
``top/brx.shift.slow.sdc``                 brx          scan shift  slow_1p08V_125C
``top/brx.shift.fast.sdc``                 brx          scan shift  fast_1p32V_m40C
``partition/brx_carrier.func.slow.sdc``    brx_carrier  functional  slow_1p08V_125C
``partition/brx_carrier.func.fast.sdc``    brx_carrier  functional  fast_1p32V_m40C
``partition/brx_carrier.shift.slow.sdc``   brx_carrier  scan shift  slow_1p08V_125C
``partition/brx_carrier.shift.fast.sdc``   brx_carrier  scan shift  fast_1p32V_m40C
========================================== ============ =========== ================

Each file holds the clocks, case analysis, drivers and loads, derates,
design rules, port delays and every timing exception with its reason, and
sets propagated clocks and on-chip variation as sign-off does. A port delay
that the project's SDC counts from a clock's mean arrival is written as a
delay from the clock's edge, and the arrival is named in the file's header
with its run. The late arrival goes into a maximum delay and the early one
into a minimum. The files source nothing and call no procedure, but each
must be read at its own corner only. Read at slow, the partition's fast
functional file gave -0.562 ns of setup slack where the slow one gave
+0.585 ns (c8). ``make sdc-check`` reads each file into ``sta`` with only
the netlist, the SPEF and the Liberty of its corner (and the partition's
view at the top), and requires setup and hold WNS and TNS within 1 ps of
the project SDC's and the same count of timed endpoints.

Power
-----

Sign-off gives power at the typical corner. ``make power`` computes it at
each corner in ``sta`` from the workload run that sign-off applied
(``test=workload`` at the 8.5106 ns core period), on each corner's Liberty
and SPEF. The top's own figure holds its cells and the four frame-store
SRAMs, with the activity of the top's run (0 to 92,734 ns). The
partition's timing view has no power tables, so the block adds the figure
of each copy. Sign-off keeps the activity of ``u_carrier0`` alone, so the
partition's run (0 to 92,554 ns) is made again with the nets of every copy
counted, and there ``u_carrier0`` gives sign-off's figure to four
decimals. Glitch power is not counted. Totals in mW, runs e5 and c17
(``make power``):

=========================== ======== ======== ========
part                        slow     typical  fast
=========================== ======== ======== ========
``brx``, own cells, SRAMs   28.208   34.649   43.150
``u_carrier0``              18.695   23.146   28.572
``u_carrier1``              18.666   23.114   28.528
``u_carrier2``              18.635   23.074   28.481
``u_carrier3``              18.586   23.014   28.407
block                       102.790  126.998  157.139
=========================== ======== ======== ========

Leakage is 0.0525, 0.0108 and 0.0234 mW of the top's own figure and
0.0305, 0.0065 and 0.0144 mW of each copy at slow, typical and fast.
``u_carrier0``, whose ``rx_clk`` toggles about 3% more often than the
others' in this run, draws the most. Sign-off's 127.233 mW for the block
counts every copy at ``u_carrier0``'s figure, 0.235 mW more than the block
above. The fast corner draws the most, at -40 C and 1.32 V.

Spare cells
-----------

Both levels hold spare cells for metal-only changes, about 1% of their
cells, in groups beside the logic that a fix is most likely to touch. Each
group has two ``sg13g2_inv_2``, two ``sg13g2_buf_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1`` and two
``sg13g2_sdfrbpq_1``. Every input is tied low by the group's
``sg13g2_tielo`` (``spare_NN_tie`` on net ``spare_NN_low``), and every
output is open. The flops' clock pins are on the clock net of the nearest
register of their logic, so a fix needs no clock wire. The cells are named
``spare_NN_K``, so ``get_cells spare_*`` finds them. Gates, tie cells and
tie nets are dont_touch. The flops are not, because the clock tree builder
refuses dont_touch sinks.

=============== ======= ======= ==================================================
level           groups  cells   placed beside
=============== ======= ======= ==================================================
``brx_carrier`` 20      220     register block (6), tracker (6), delay path (4),
                                header check (2), FIFO (1), gearbox (1)
``brx``         26      286     core registers (5), register port (2), merge (5),
                                each staging buffer (2 each), egress (2), frame
                                store (2), time base (2)
=============== ======= ======= ==================================================

Layout revision 2
-----------------

Layout revision 2 adds the top register ``EGRESS_HELD`` at ``0x010`` and
reads ``ID`` as ``0x42525802``. It is a metal-only change to brx-1.1's
top: 16 spare cells of groups 00, 01, 03, 04, 14 and 20 were reconnected
(one of them the flag's flip-flop), and three pins of existing cells moved
to new nets. No cell was added, removed, moved or resized, so the front-end
layers (Activ, GatPoly and the implants) and Metal1 inside the cells are
brx-1.1's, and only the metal and via layers of the routing change. The
clock trunk nets were routed again on their old guides, with their
non-default rule. The flag's flip-flop joins top chain 16 ahead of
``TARGET_MANUAL`` bit 0, which makes that chain 1226 cells long.

The masks that change are the metal and via layers alone.
``reports/mask_diff.rpt`` in the package is a hierarchical XOR
(``make mask-diff`` at commit a668660) of brx-1.1's top GDS, built again
from brx-1.1's RTL, and the revision's. It lists every layer with a difference; each is one of
Metal1 to Metal5 or Via1 to Via4, and the check fails on any other. Every
other layer is brx-1.1's, among them Activ, GatPoly, the implants, Cont,
TopVia1, TopMetal1, TopVia2 and TopMetal2.

The partition is unchanged. A revision 2 package takes every partition
file (GDS, LEF, netlist, Liberty and SPEF of each corner, database and
written SDC) from brx-1.1's package, with the sha256 that brx-1.1's
MANIFEST gives it, and its MANIFEST names brx-1.1's partition sign-off.
``reports/partition_same.rpt`` shows that the partition that the release
commit builds from its own files equals those: the LEF, netlist, Liberty
and SDC to the byte, the GDS per object (the GDS writer stamps the time of
writing), the SPEF in every line but ``*DATE``, and the database in every
byte outside the source paths that name the checkout's folder. The
revision's top was signed off with that rebuilt partition.

The top's views (GDS, LEF, netlist, Liberty and SPEF of each corner) are
rebuilt from the patched database. The spare cells and their ECO are listed
in the run record "ECO of layout revision 2".

brx-2.0, the compact derivative
-------------------------------

brx-2.0 is brx-1.2 in a smaller outline. Its function, ports, pin order,
pin edges, timing budgets and SDC are brx-1.2's, and so are the partition's
netlist, pins and budgets. Every mask layer is new, since both levels are
placed and routed afresh. ``ID`` reads ``0x42525802`` as on brx-1.2, so
software can not tell the two apart by any register. The figures below
are read from the released views (c19, t36), whose LEFs equal those of
the first build (c18, t34).

================================= ==================== ======================
figure                            brx-1.2              brx-2.0 (c19, t36)
================================= ==================== ======================
top (``brx.lef``)                 6426.24 x 1285.20 um 6142.56 x 1228.50 um
partition (``brx_carrier.lef``)   978.72 x 990.36 um   1038.72 x 933.66 um
``rx_clk0`` to ``rx_clk3`` (x)    under each partition 1067.5, 2126.4, 4167.4
                                                       and 5226.2 um
``core_clk`` (y, west edge)                            1147.9 um
``cfg_clk`` (y, west edge)                             585.9 um
``egr_valid`` (x, north edge)                          3074.9 um
partition ``rx_clk`` (x, south)                        906.2 um
partition ``core_clk`` (x, north)                      803.5 um
================================= ==================== ======================

Each carrier group keeps its order around its ``rx_clk`` pin, and the
egress, clock, test and register-port groups keep theirs, so the pins
move with the outline and nothing else changes at the boundary. The
partition is not interchangeable with brx-1.2's, because its outline and
pin positions differ.

Antennas at the partition edge
------------------------------

The partition's abstract carries no antenna figures, so neither level's
own antenna check sees the wires on the other side of the edge, and the
kit's deck counts a driver that only a higher metal joins as protection.
Both levels therefore carry ``sg13g2_antennanp`` diodes on every net that
crosses the edge:

* inside the partition, one fixed diode in the rows under each signal
  input's pin except the clock inputs (``pin_diode_N``, placed before
  global placement), and one beside each gate on a port's net
  (``port_diode_N``), including the clock inputs' root buffers;
* at the top, one beside each of the top's gates on a net with a partition
  pin, input or output (``partition_diode_N``), placed before global
  routing, after repair and in each ECO round.

The frame-store SRAMs' inputs carry antenna figures in their LEF, which
the top's ``check_antennas`` counts, but the stricter deck counts only
diodes, and in t27 it found the gates behind one of FS1's address pins at
251.2 on Metal3. The top's flow now also fixes one diode in the free
sites nearest each SRAM input that logic drives (``sram_diode_N``, 304),
before global routing, after repair and in each ECO round.

The router may join a pin diode to its pin through Metal3, and where the
first gate inside sits on the pin's own Metal2, the top's Metal2 on that
pin then counts against the gate alone. On c21 this holds for eight
inputs, each with a hold buffer or an input buffer on the pin's Metal2,
9.78 to 56.34 um of it inside the partition: ``dly_target[14]``,
``dly_target[16]``, ``dly_target[17]``, ``dly_target[19]``,
``reg_wdata[1]``, ``reg_wdata[15]``, ``rx_data[14]`` and ``tb_time[29]``.
In t37 (on c20, with four other pins) the stricter deck read 351.8 and
300.9 on Metal2 at two of them, under 175 and 148 um of the top's Metal2.
The top's antenna ECO stage (``flow/top/eco_antenna.tcl``) finds such
pins in the partition's routed database and fixes a diode
(``partition_pin_diode_N``) beside each of them on every copy, then
checks that the diode stands on the pin's Metal2 after the route. Where
the router joined it through Metal3 instead, a second diode goes under
the pin's vertical Metal2 run and the net is routed again.

An integrator who routes to the partition's pins from another top should
put a diode beside each gate of that top on those nets, and a diode on the
Metal2 at each of the eight pins above, or keep that Metal2 under 40 um.
The partition's other gates are covered by its pin diodes. ``make antenna-strict`` runs the
stricter deck on the merged GDS. The pin diodes came after the last
released partition (c8); c14 to c16 carry them and sign off. The released
package of brx-1.0 has neither them nor the top's diodes.

Release contents
----------------

The hand-off package is built by ``make release RELEASE_NAME=NAME`` in
``build/release/NAME`` (brx-1.1 for this release). It first runs ``make carrier-views views
handoff``, and with ``HANDOFF_FLOW`` empty it takes what the build holds
and runs no flow. It stops without writing the package when a file is
missing or when an SDC of the views differs from the checkout's.

================================== ======================================= ===================
file                               contents                                corner
================================== ======================================= ===================
``top/brx.gds``                    layout, partitions and SRAMs merged in
``top/brx.lef``                    abstract
``top/brx.v``                      routed netlist
``top/brx.func.sdc``               functional constraints
``top/brx.shift.sdc``              scan shift constraints, as the project
                                   reads them
``top/brx.MODE.CORNER.sdc``        standalone constraints of each mode     slow, fast
``top/brx_slow.lib``               timing model                            slow, C x 1.12
``top/brx_slow.spef``              parasitics                              slow, C x 1.12
``top/brx_typ.lib``                timing model                            typical, nominal
``top/brx_typ.spef``               parasitics                              typical, nominal
``top/brx_fast.lib``               timing model                            fast, C x 0.88
``top/brx_fast.spef``              parasitics                              fast, C x 0.88
``top/brx.odb``                    routed database
``partition/brx_carrier.gds``      layout, SRAMs merged in
``partition/brx_carrier.lef``      abstract, TopMetal1 open
``partition/brx_carrier.v``        routed netlist
``partition/*.MODE.CORNER.sdc``    standalone constraints of each mode     slow, fast
``partition/brx_carrier_*.lib``    timing view of each corner              slow, typical, fast,
                                                                           sign-off's RC
``partition/brx_carrier_*.spef``   parasitics                              sign-off's RC
``partition/brx_carrier.odb``      routed database
``reports/lanes_*.rpt``            per-lane skew from flat timing          slow and fast,
                                                                           sign-off's RC
``reports/clock_*.rpt``            clock insertion and skew from flat      slow and fast,
                                   timing, and core_clk at each top clock  sign-off's RC
                                   gate and its registers
``doc/integration.rst``            these notes
``MANIFEST``                       commit, sign-off verdicts, and the
                                   sha256, size and source of every file
================================== ======================================= ===================

The MANIFEST gives the commit of the checkout and any file that differs
from it, and records each level's sign-off verdict as its sign-off report
gives it, or "no sign-off run" where there is none. It also says whether
that run judged the routed database in the package, and which checks it
left out.
