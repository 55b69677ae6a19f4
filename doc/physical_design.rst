Physical design
===============

The bonding receiver is laid out at two levels. The carrier partition
``brx_carrier`` is hardened once and placed four times (``u_carrier0`` to
``u_carrier3``, called P0 to P3 here) along a strip whose middle section
holds the top's own logic and the four frame-store SRAMs FS0 to FS3
(``u_frame_store.bank_slice[N].u_sram.u_macro``). This page derives the
sizes of brx-1.1's layout, built by the partition runs c16 and c17 and the
top runs t32 and t33, which give the same layout. brx-1.2 is metal
revision 2 of that layout (run e5). It adds, removes, moves and resizes no
cell, so every size below holds for it too. Figures are at the slow corner
(1.08 V, 125 C) unless a corner is named, and each names the run that gave
it. The last section derives the compact derivative brx-2.0 by the same
formulas.

Three pictures go with this page. ``runs/brx_routed.png`` shows Metal2 to
TopMetal1 of brx-1.2's routed top (e5, on t33), with west at the left. ``runs/brx_place.png`` shows the placed top of t4, which has
the same outline and arrangement. The blockages over the entry region and
the spine are hatched, and the band's cells form a T over the middle
section. ``runs/brx_carrier_routed.png`` shows the routed partition of c6,
whose outline and macro places c16 keeps, with SRAM A at the top left,
SRAM B at the bottom left, the logic band between them and the interface
column on the right.

The strip
---------

Data flows from the south edge, where the carrier I/O bank sits, up into
the partitions, along the spine to the middle, through the merge band and
out of the north edge to the packet switch. From west to east the strip
holds the entry region, P0 and P1, the middle section, and P2 and P3.
Every partition has its interface column on the side toward the merge, so
P2 and P3 are mirrored. The positions below are those that the top's
floorplan printed in t32 (x of the west edge, in um).

================== ============= ========== =============================================
region             x             width      contents
================== ============= ========== =============================================
core margin        0             10.08      west pins
entry region       10.08         771.84     register port's ``cfg_clk`` side and the
                                            clock and reset entry, in a 40 um column
P0 (R0)            781.92        978.72     carrier 0
channel            1,760.64      20.16
P1 (R0)            1,780.80      978.72     carrier 1
channel            2,759.52      20.16
FS0 (R90)          2,779.68      191.34     frame-store SRAM, pins to the east
SRAM channel       2,971.02      40.02      FS0's pin cells
FS1 (R90)          3,011.04      191.34     pins to the east, facing the band
merge band         3,202.38      793.14     staging, merge, frame-store control,
                                            egress, time base, target
FS2 (R270)         3,995.52      191.34     pins to the west, facing the band
SRAM channel       4,186.86      40.02      FS3's pin cells
FS3 (R270)         4,226.88      191.34     pins to the west
channel            4,418.22      20.34
P2 (MY)            4,438.56      978.72     carrier 2
channel            5,417.28      20.16
P3 (MY)            5,437.44      978.72     carrier 3
core margin        6,416.16      10.08
================== ============= ========== =============================================

Along y the strip is built from rows of 3.78 um.

================================ ============ ==========
level                            y            height
================================ ============ ==========
core margin                      0            11.34
port rows                        11.34        11.34
halo, rounded up to rows         22.68        11.34
partitions (SRAMs to 818.50)     34.02        990.36
spine                            1,024.38     249.48
core margin                      1,273.86     11.34
================================ ============ ==========

Top outline
-----------

The partitions and the spine above them set the height, and the 5:1 ratio
then sets the width (``flow/top/floorplan.tcl``, settings in
``flow/top/settings.tcl``).

================================ ============================================ ==========
term                             rule                                         t32 (um)
================================ ============================================ ==========
core margins, south and north    2 x 11.34, three rows each                   22.68
port rows and halo               11.34 + 10, rounded up to whole rows         22.68
partition height                 c16's die, 262 rows                          990.36
spine                            from its wire count (see below), 66 rows     249.48
height                           sum                                          1,285.20
width                            5 x 1,285.20 = 6,426.00, up to the 0.48 um   6,426.24
                                 site
================================ ============================================ ==========

The die is 6,426.24 x 1,285.20 um (8,259,004 um2 in t32's sign-off,
against the goal of 8,260,000 um2). The core is 6,406.08 x 1,262.52 um
with 334 rows of 13,346 sites, cut under every macro and its 10 um halo.
The three port rows along the south edge hold the carrier ports' input
buffers right under the partition pins.

Partition floorplan
-------------------

The partition (``flow/carrier/floorplan.tcl``) stacks its two delay-line
SRAMs on the west side and runs the interface column full height on the
east side. SRAM A (``u_delay_path/u_line/u_bank0``) sits at the north edge
in R0 and SRAM B (``u_bank1``) at the south edge in MX, so both have their
pins toward the logic band between them. The column is 180 um wide. The
outline then follows from the cell area at 52% utilization. Utilization is
counted as standard-cell area over the core less the SRAMs and their
halos. Each SRAM touches the core's west edge and its own north or south
edge, so only one halo width counts in each direction.

.. code-block:: text

   cell area      331,048 um2 of the scan netlist at the floorplan (c16)
   core width     784.48 (SRAM) + 10 (halo) + 180 (column) = 974.48, up to the
                  site: 974.88 um, 2,031 sites
   keep-out       2 x (784.48 + 10) x (191.34 + 10) = 319,921 um2
   core area      331,048 / 0.52 + 319,921 = 956,552 um2
   core height    956,552 / 974.88 = 981.2, up to whole rows: 982.80 um, 260 rows
   die            margins of 1.92 um (four sites) and 3.78 um (one row):
                  978.72 x 990.36 um, 969,285 um2
   utilization    331,048 / (974.88 x 982.80 - 319,921) = 51.9%

The die stays under the specification's 970,000 um2. The floorplan check
(``scripts/check_floorplan.tcl``) holds utilization on the floorplan's
database to 52% within 2 points. Other tools count differently, and their
figures are not this target. OpenROAD's "effective utilization" of 65.9%
counts the SRAMs as cells, and sign-off's 74.1% (c16) counts the 410,131
um2 of cells on the final database, after repair, the trees, diodes and
spare cells, together with 300,205 um2 of SRAMs over the whole core.

SRAM A spans y 795.24 to 986.58 um and SRAM B y 3.78 to 195.12 um, both
from x 2.34 to 786.82 um. With their halos they leave a logic band 580.12
um high (y 205.12 to 785.24). The band holds the delay-line control, the
tracker and the head buffer, with the read capture rows and the SRAMs'
hold delay cells along both pin edges. The column (x 796.80 to 976.80 um)
holds the carrier capture and FIFO write side at its south end, under the
rx pins, and the boundary registers of the core-side ports at its north
end. The rx clock mux is placed two rows above the ``rx_clk`` pin, so that
the rx tree starts at the capture flops.

The top 190 um of the column carries every wire between the north pins and
the band beside SRAM A, whose Metal1 to Metal4 are closed, and it
overflowed in c3. Since c5 the port and fanout buffers are placed again
after repair (``flow/carrier/detail_place.tcl``), which halved the nets
across it.

Middle section and frame store
------------------------------

The four frame-store SRAMs stand on end from the partitions' south edge (y
34.02 to 818.50 um), 191.34 um wide and 784.48 um high. FS0 and FS1 lie
west of the band in R90 with their pins to the east, and FS2 and FS3 east
of it in R270 with their pins to the west. FS1 and FS2 face the band. FS0
and FS3 face their neighbours across a 40 um channel and reach the band on
Metal5 straight over them. Standing on end keeps the spine clear above the
SRAMs along the whole strip (Design review, finding S3). Above the SRAMs'
halo the band spreads over the whole middle section, from y 828.50 um to
the core's north edge at 1,273.86 um, which is 445.36 um of height.

The band is sized for the top's own cells at 50% density, with 15% growth
for scan, repair and the trees. The region above the SRAM columns counts
toward it:

.. code-block:: text

   cells                 413,362 um2 at the floorplan (t32), 475,366 um2 with 15%
   SRAM columns          4 x 191.34 + 2 x 40 = 845.36 um
   above the columns     845.36 x (990.36 - 784.48 - 10) = 165,589 um2
   band                  (475,366 / 0.5 - 165,589) / 990.36 = 792.8 um

With the macros on the site grid the band comes out at 793.14 um and the
middle section at 1,679.04 um, from P1's east edge to P2's west edge. The
entry region takes the rest of the strip, 771.84 um. The floorplan warns
(FLW-2) when the entry region would fall below its 40 um column.

The SRAM channels between FS0 and FS1 and between FS2 and FS3 hold the
outer macro's pin cells: its tie cells, which the floorplan fixes in the
free sites beside the pins (828 ties for the four SRAMs in t32), and the
hold delay cells and repair buffers of those pins. The global placer gets
a 1% density blockage there, because band logic placed in a channel sent
its nets round the inner macro (t24).

On the register port's core side, the request synchronizer and the 92 held
address and data registers, with two levels of the logic in front of them
(232 cells, 4,474 um2 in t32), are moved after global placement into a box
at the west end of the middle section, above FS0. The box starts at P1's
east edge plus 20 um and 10 um above FS0's halo, at (2,779.52, 838.50) um.
Its side is the larger of 160 um and the square that holds the cells at
45% density (99.7 um), so it is 160 um square and ends at y 998.50 um,
25.9 um below the partitions' north edge. In t10 those registers lay along
2.5 mm of the strip and their enable tree spanned it. The ``cfg_clk`` side
stays in the entry column, since in the box its read path from the west
pins missed by 2.76 ns (t12).

The spine
---------

No top wire can cross a partition, because both levels route signals on
Metal1 to Metal5. Every east-west signal of the top therefore runs in the
spine over the partitions, on Metal3 and Metal5, which are the horizontal
layers. Just west of the middle it carries about 400 wires: two
partitions' words, credits and delay maxima, the time and target
broadcast, the core register bus, and the scan and test lines. Its height
follows from that count.

.. code-block:: text

   tracks           Metal3 and Metal5 at 0.42 um: 2.38 tracks/um each
   after adjustment 2.38 x 0.5 (Metal3) + 2.38 x 0.85 (Metal5) = 3.21 tracks/um
   at half of that  400 / 1.607 = 249 um, 66 rows = 249.48 um

The placed top of t3 had 568 nets across the spine just west of the middle
and 462 just east of it, 73% of the adjusted tracks rather than half. The
routed top of t32 has 601 nets across x = 2,769.6 um, the channel between
P1 and FS0 (263 on Metal3 and 339 on Metal5), and 435 across x = 4,428.4
um, the channel between FS3 and P2 (counted on t32's final DEF). That is
51% of the 1,188 raw tracks and 75% of the adjusted ones. The global route
of t32 has no gcell over capacity. The global placer may fill the spine to
15% at most, with repeaters, the broadcast registers and the clock trunk.
Over the entry region that limit starts east of the 40 um column.

Entry region and port rows
--------------------------

Only the 40 um column beside the west pins (x 10.08 to 50.08 um) takes
cells in the entry region: the register port's ``cfg_clk`` side, the
``cfg_clk`` logic and the clock and reset entry. The rest below the spine
is a full placement blockage, so that the core's registers stay in the
middle section. About 730 um of the strip's length (0.94 mm2) therefore
carries nothing but the wires from the west pins, which is what the
compact derivative takes back.

The port rows are open under each carrier's pins (20 um beyond the group
on each side) and under the middle section. Under the rest of the
partitions the global placer may fill them to 10% at most, for the repeaters
of the carrier resets, which run along the south edge to the ``STATUS``
register in the entry region.

Channels
--------

Every macro keeps a 10 um halo, so a 20 um channel between two
partitions, or between a partition and an SRAM, holds no rows and carries
routing only. The setting is 20 um, and rounding to the site grid gives
the widths below.

======================= =========== ========================================== ==========
channel                 width (um)  contents                                   limit (um)
======================= =========== ========================================== ==========
P0 to P1, P2 to P3      20.16       routing                                    40
P1 to FS0               20.16       routing                                    40
FS3 to P2               20.34       routing                                    40
FS0 to FS1, FS2 to FS3  40.02       outer SRAM's ties, hold cells and buffers
======================= =========== ========================================== ==========

The limit is the specification's for plain channels between partitions.
The floorplan check fails on a channel or a setting over 40 um. The SRAM
channels are not partition channels.

Pins
----

The partition has 271 pins. The carrier group takes a 40 um region on the
south edge, centred on the interface column. The core-side groups share
the column's width on the north edge in proportion to their pin counts,
with the words nearest the merge. Horizontal pins are on Metal3 and
vertical ones on Metal2 and Metal4, at least two tracks apart. The spans
below are c16's, from the partition's west edge. In P2 and P3 (MY) the
order runs east to west.

================================= ===== ======== =================
group                             pins  edge     x span (um)
================================= ===== ======== =================
carrier                           19    south    866.80 to 906.80
test, clock, reset                12    north    796.80 to 805.37
register bus                      75    north    805.37 to 858.94
time and release                  98    north    858.94 to 928.94
words and credit                  67    north    928.94 to 976.80
================================= ===== ======== =================

The carrier group runs ``rx_data[7:0]``, ``rx_frame``, ``rx_clk``,
``rx_rst_n`` and ``rx_data[15:8]`` from west to east, with the clock in
the middle. ``core_clk`` sits at x 800.54 um in the partition, at the west
end of the column.

Each top port of a carrier is placed at the x of the partition pin that it
drives, so the rx wires run straight up through the port rows. The top has
276 signal pins, placed by ``flow/top/floorplan.tcl`` as follows (t32).

======================== ===== ====== ======================================== =====================
group                    pins  edge   where                                    layer, pitch
======================== ===== ====== ======================================== =====================
carrier N                19    south  under partition N's pins (carrier 0 at   Metal2
                                      x 1,648.70 to 1,666.18 um)
egress                   75    north  x 3,526.94 to 3,669.22 um, centred on    Metal2 and Metal4 in
                                      the band (3,598.95 um)                   turn, 1.92 um
clocks, resets, test     44    west   y 1,096.1 to 1,204.7 um, centred in the  Metal3, 2.52 um
                                      spine, where the trunk and scan lines
                                      run east
register port, cfg_clk   81    west   y 412.8 to 614.6 um, centred at half the Metal3, 2.52 um
                                      partitions' height
======================== ===== ====== ======================================== =====================

Power grid
----------

Both levels draw their grid with ``pdngen``, the partition in
``flow/carrier/pdn.tcl`` and the top in ``flow/top/pdn.tcl``. Nothing is
drawn on TopMetal2, which belongs to the chip's grid, and
``scripts/check_gds_layers.py`` finds no shape on it in either GDS (e5).
At 2.2 um the TopMetal1 straps stay well under the 5 um width at which the
wide-line spacing rules of the top metals begin.

=========== ============ ==================================== ============ ============
level       layer        use                                  width (um)   pitch (um)
=========== ============ ==================================== ============ ============
partition   Metal1       rails on every row                   0.44
partition   Metal5       straps over each SRAM, across its    2.0          12.0
                         Metal4 supply pins, spacing 4.0
partition   TopMetal1    straps, the partition's supply pins  2.2          75.6, offset
                         (13 for VDD and 13 for VSS)                       13.6
top         Metal1       rails on every row                   0.44
top         TopMetal1    straps over the top's own area       2.2          75.6, offset
                                                                           18.9
top         TopMetal1    each partition strap continued to    2.2          the
                         the north edge (52 a net)                         partition's
top         Metal4 to    frame-store SRAM pins, through
            TopMetal1    Metal5 pads of two rows of cuts
=========== ============ ==================================== ============ ============

The partition's straps are continued through the spine as pins of the top,
so that the chip's grid above reaches them. The SRAMs' Metal4 supply pins
lie east to west once the macro stands on end, so every TopMetal1 strap
needs a Metal5 pad where it crosses one. With full cut arrays those pads
left no Metal5 room where FS0's and FS3's buses cross their neighbours
(t1), so the pads have at most two rows of cuts.

The specification allows 3% of static drop per rail. The two levels' drops
add, so the partition and the top get 1.5% each, 18 mV of the 1.2 V
supply. Sign-off measures each level with ideal supplies at its own
TopMetal1 pins.

============== ====================== ====================== ====== ===========
level          VDD                    VSS                    limit  run
============== ====================== ====================== ====== ===========
partition      0.058% (0.693 mV)      0.078% (0.941 mV)      1.5%   c16, c17
top            0.093% (1.11 mV)       0.111% (1.337 mV)      1.5%   t32
top, brx-1.2   0.092% (1.11 mV)       0.112% (1.339 mV)      1.5%   e5
============== ====================== ====================== ====== ===========

Added together, the worst rails give at most 0.19% at a partition cell,
against 3%.

Core clock
----------

``core_clk`` enters at the west end and runs along a trunk in the spine to
a hub at the middle of the strip, and from there in two branches of equal
stages out to P0 and P3 (``flow/top/cts.tcl``). The partitions' pins lie
on their north edges, right under the spine. P0 and P3 sit at the ends of
the branches, equally far from the hub, and P1 and P2 hang off the
branches halfway.

================== =========================================== ===========================
part               cells and place (t32)                       length
================== =========================================== ===========================
entry              one ``buf_16`` beside the ``core_clk`` pin
                   at (12.0, 1,205.8) um
feed               9 ``buf_16`` about 400 um apart, 40 um      3,586.9 um to the hub
                   above the partitions' halo
hub                the last feed buffer, at x 3,599.0 um,
                   midway between P1's and P2's pins
west branch        6 ``buf_16``, 336 um apart, 20 um above     2,016.5 um to P0's pin
                   the partitions' halo
east branch        6 ``buf_16``                                2,016.4 um to P3's pin
partition taps     one ``buf_8`` above each ``core_clk`` pin,
                   fed from the nearest branch stage
register taps      one ``buf_8`` at the centre of each group
SRAM feed and taps a ``buf_8`` from the hub at the SRAMs'
                   centre, one outside each clock pin
rx_clkN            one ``buf_8`` at each port, straight into
                   the partition's pin
================== =========================================== ===========================

A ``buf_16`` every 400 um keeps the trunk's slew near 0.2 ns on the
placement's wire estimate. The 22 trunk nets get a non-default rule of
double width and spacing (0.40 um wide and 0.42 um apart on Metal2 to
Metal5), and each of the 32 trunk inputs has an antenna diode beside it.
The flow does not pin the trunk to a layer. In t32 the router put 6.9 mm
of its 9.2 mm on Metal3 and the rest on Metal2, Metal4 and Metal5 (counted
on the final DEF).

The top's own registers hang on taps by region and kind. Clock gates get
taps of their own, so that their registers, one gate later, can be padded
apart from the ungated ones. A gate whose registers spread over more than
600 um has a deeper tree below it and gets a further tap, because on one
tap with the rest the 512 registers of ``u_staging2``'s word gates, spread
over 760 um, came 0.2 ns after the gated mean (t24). The middle taps are
fed from the hub and the spine taps from the nearest branch stage. t32 has
no ``core_clk`` register in the entry region, so it has no entry tap.

============================== =============== =========== ==================
tap (t32)                      sinks           registers   place (um)
============================== =============== =========== ==================
``middle_registers``           1,684           1,684       3,388.9, 935.2
``middle_gates``               51 clock gates  2,800       3,593.6, 648.7
``middle_wide_gates``          4 clock gates   256         3,973.8, 757.8
``west_registers``             61              61          2,303.1, 1,104.7
``east_registers``             50              50          4,987.8, 1,092.8
============================== =============== =========== ==================

Below the taps, the gated nets and the ``cfg_clk`` mux, the tree builder
makes local trees with clusters of eight sinks within 50 um, ``buf_4`` and
``buf_8`` cells and a buffer every 100 um, for the kit's fanout limit of
8. ``cfg_clk`` sinks more than 100 um from their driver get a buffer for
each group of them (65 in t32), because the builder had clustered
registers 1.9 mm apart under one leaf (t13).

Taps are balanced by delay cells (``dlygate4sd3_1``, ``dlygate4sd1_1``,
``buf_2``) in front of the tap buffer until its mean arrival lies within
0.05 ns of its target, at the tree stage on placement estimates and again
on the global route. The partition pins aim at the latest of them. The top
registers aim at that plus 1.64 ns, the partition's own mean insertion, so
that the block's registers arrive together. At the tree stage of t32 P0
and P3 needed no pad (2.969 and 2.976 ns against 2.979 ns), while P1 and
P2 were padded from 2.520 and 2.525 ns to 2.952 and 2.957 ns. The
``cfg_clk`` mux takes ``core_clk`` as its test clock through a tap on the
entry buffer, padded by the ``cfg_clk`` tree's func-mode delay (2.493 ns
in t32) so that the ``cfg_clk`` registers sit at the core registers' mean
in shift mode too.

Frame-store SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~

Each frame-store SRAM's clock leads the first register of its read capture
row by 0.45 ns (``sram_clock_lead``). The read path from ``A_DOUT`` to the
capture row has only about 0.6 ns to spare at the slow corner, and with a
lead of 0.3 ns FS2 and FS3 read -0.39 ns at global route (t13). The lead
is taken from the hold of the SRAM's inputs, which ask for up to 1 ns, and
hold repair at the slow, typical and fast corners pads them back.

The clock ECO stage (``flow/top/eco_clock.tcl``, since t24) pads each SRAM
tap again on extracted wires, to its row less the lead, but no earlier
than the latest top register less 0.71 ns. The block's 0.8 ns skew limit
is read on late arrivals with the 5% derate, which leaves 0.76 ns on mean
arrivals, and 0.05 ns is kept as margin. Without the stage t23's SRAMs led
their rows by 0.63 to 0.80 ns and the block's skew came to 1.002 ns. When
the extraction after the clock round reads a setup or hold miss, up to two
repair rounds on the extracted wires follow with no tap moved. In t32 the
clock round read -0.012 ns on FS3's read path, and one repair round closed
it at +0.075 ns.

Arrivals
~~~~~~~~

The clock ECO report of t32 (extracted wires at sign-off's corner RC, no
derate, equal to t33's) gives the arrivals from the top's ports.

========================================== ================== ================== ==================
figure                                     slow               typical            fast
========================================== ================== ================== ==================
``core_clk`` at the 4 partition pins       2.560 to 2.595     1.646 to 1.679     1.139 to 1.175
``core_clk`` at the 4,851 top registers    3.999 to 4.430     2.559 to 2.831     1.755 to 1.946
``rx_clkN`` at the partition pins          0.149 to 0.150     0.092 to 0.093     0.061 to 0.062
``cfg_clk`` at its 101 registers           2.796 to 3.216     1.741 to 2.024     1.167 to 1.380
========================================== ================== ================== ==================

====== =============== ===================== ============
SRAM   clock (ns)      capture row from (ns) lead (ns)
====== =============== ===================== ============
FS0    3.743           4.175                 0.432
FS1    3.751           4.194                 0.443
FS2    3.890           4.324                 0.434
FS3    3.910           4.371                 0.461
====== =============== ===================== ============

The floor was 3.731 ns (the latest top register at 4.441 ns less 0.71).
FS0 to FS2 end 7 to 18 ps short of the full lead, which the open items
record.

Clock trees in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's trees are built by ``flow/carrier/cts.tcl`` with the same
cluster settings. The builder balances each SRAM against the registers
with a chain of delay buffers, and the last ones in front of each SRAM
come out until its clock leads the earliest flop of its capture row at
both corners (c16: three in front of SRAM A and two in front of SRAM B).
On c16's extracted views SRAM A leads its row's mean by 0.286 ns and SRAM
B by 0.187 ns, and the partition's 3,193 core registers see 1.434 to 1.646
ns from its ``core_clk`` pin (mean 1.575 ns).

The ``rx_clk`` tree starts at the rx clock mux above its pin. The builder
also hangs 18 delay buffers on the mux's test input, which is no sink, and
they come out, since they put the rx tree 2.5 ns behind the core tree in
shift mode (c5). The 17 capture flops hang on the first level of the tree,
about 0.6 ns ahead of the FIFO's write side, so buffers in front of them
bring them to the write side's mean (20 in c16, 1.143 to 1.156 ns against
1.137 ns on the placement estimate). The only rx registers on port paths
then sit at the clock's mean, and their hold against the 1.5 ns minimum
input delay keeps about 0.45 ns. On c16's extracted views the capture
flops see 1.095 to 1.106 ns from the partition's ``rx_clk`` pin, with a
lane spread of 0.024 ns.

Budgets
~~~~~~~

Flat timing of both levels (``make handoff``) measures the budgets on late
arrivals from the top's ports, with the SDC's derates, on t32's and c16's
sign-off netlists and SPEF. e5 gives the same figures.

=================================================== ======== ================ ================
figure                                              limit    slow             fast
=================================================== ======== ================ ================
``core_clk`` insertion, latest sink                 5.1 ns   4.652 ns         2.043 ns
``core_clk`` skew across the block                  0.8 ns   0.721 ns         0.309 ns
``core_clk`` skew within a partition, worst         0.5 ns   0.371 ns         0.168 ns
``rx_clkN`` insertion to the capture flops          2.7 ns   1.342 to 1.343   0.564 to 0.565
lane spread over 17 capture flops, late, worst      0.6 ns   0.093 ns         0.029 ns
=================================================== ======== ================ ================

The block's skew runs from the earliest SRAM clock (FS0 at 3.930 ns) to
the latest top register (FS3's capture row at 4.652 ns), so it is set by
the SRAM floor and by the deepest gated trees, not by the partitions,
whose registers lie between 4.087 and 4.495 ns. Sign-off's own skew figure
for the top alone is 0.602 ns (t32 and e5). The rx insertion is about 0.15
ns at the top and 1.19 ns inside the partition, which leaves 1.36 ns of
the 2.7 ns unused.

Scan chains
-----------

Each level has four chains within 10% of each other's length, with a
lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low)
wherever a chain passes from one clock tree to another. No chain ends on a
synchronizer's first stage, and in the partition none ends on a boundary
register either. Partition N uses ``scan_in[4N]`` to ``scan_in[4N+3]``,
and the top's chains use ports 16 to 19.

The partition stitches by location (``flow/carrier/scan_stitch.tcl``). The
falling-edge rx cells of the FIFO's write side open the order, since they
lie at the south end of the column, then the rising-edge rx cells, and
then the core cells band by band from the south, in bands of 30 um that
alternate direction. Chain 0 passes from the rx tree to the core tree and
holds the partition's one lockup latch. Its first cell is on the rx tree,
which lags the scan clock's mean by about 0.5 ns in shift mode, so its
scan input has two delay cells. The top (``flow/top/scan.tcl``) walks the
die in columns of 60 um from west to east, the smaller tree first, so its
one lockup latch sits where chain 16 passes from the ``cfg_clk`` mux's 96
flops to the ``core_clk`` tree's 4,803.

========= =========================== ================= ========
level     chain lengths (flops)       lockup latches    run
========= =========================== ================= ========
partition 831, 832, 831, 832          1 (chain 0)       c16
top       1,225, 1,225, 1,224, 1,225  1 (chain 16)      t32
top       1,226, 1,225, 1,224, 1,225  1 (chain 16)      e5
========= =========================== ================= ========

In brx-1.2 the flip-flop of ``EGRESS_HELD``, a spare scan cell, joins
chain 16, which makes it one cell longer.

Compact outline (brx-2.0)
-------------------------

The compact derivative takes back most of the entry region. Its
partition's interface column widens from 180 to 240 um, which makes the
partition lower and wider, so the strip gets lower and, at 5:1, shorter.
The partition keeps its netlist, SRAMs and 52% utilization. The spine
keeps its 249.48 um, since its wire count does not change, and the
channels, frame-store arrangement, pin edges, power grid and clock
structure are brx-1.1's. The top carries brx-1.2's function. The plan for
the derivative is in the Bonding receiver architecture, section Compact
outline (brx-2.0). The figures below follow from the scripts' formulas
with t32's top cell area, and the text says where they differ from the
plan's. The figures marked planned
come from the formulas. The first build of the compact layout (c18 and
t34, run record "Compact layout, builds before the release") gave the planned
outline, with the band and entry region set by its own cell area: the partition 1,038.72 x 933.66 um at 51.8%, the top
6,142.56 x 1,228.50 um with a band of 890.10 um and an entry region of
151.20 um at 412,264 um2 of top cells, the register port's box 205 x 125
um, and P0 and P3 unpadded at the ends of the trunk's branches.

======================================= =========================== ============================
figure                                  brx-1.1 (c16, t32)          compact, planned
======================================= =========================== ============================
partition core width                    974.88 um, 2,031 sites      1,034.88 um, 2,156 sites
partition core height                   982.80 um, 260 rows         926.10 um, 245 rows
partition die                           978.72 x 990.36 um          1,038.72 x 933.66 um
partition area                          969,285 um2                 969,811 um2
utilization                             51.9%                       51.8%
logic band between the delay-line SRAMs 580.12 um                   523.42 um
top outline                             6,426.24 x 1,285.20 um      6,142.56 x 1,228.50 um
top area                                8,259,004 um2               7,546,135 um2
merge band                              793.14 um                   892.50 um
middle section                          1,679.04 um                 1,778.40 um
entry region                            771.84 um                   148.80 um
west edges of P0, P1                    781.92, 1,780.80 um         158.88, 1,217.76 um
west edges of FS0, FS1                  2,779.68, 3,011.04 um       2,276.64, 2,508.00 um
west edges of FS2, FS3                  3,995.52, 4,226.88 um       3,591.84, 3,823.20 um
west edges of P2, P3                    4,438.56, 5,437.44 um       4,034.88, 5,093.76 um
partitions' north edge                  1,024.38 um                 967.68 um
core's north edge                       1,273.86 um                 1,217.16 um
height above FS0's halo                 445.36 um                   388.66 um
partition TopMetal1 straps              13 a net                    14 a net (trial floorplan)
======================================= =========================== ============================

The partition follows as in brx-1.1. The core is 784.48 + 10 + 240 um wide
on the site grid, and 956,552 / 1,034.88 = 924.3 um rounds up to 245 rows.
The top's height is 22.68 + 22.68 + 933.66 + 249.48 um, its width 5 x
1,228.50 = 6,142.50 um on the site grid, and the band (475,366 / 0.5 -
845.36 x 139.18) / 933.66 um on the grid.

The partition stays 189 um2 under the specification's 970,000 um2. The
rows set a hard edge. The core needs 244.53 rows and gets 245, so about
960 um2 (0.3%) more partition cells would add a 246th row and take the die
to 973,738 um2, over the ceiling. A 230 um column needs 248 rows and
972,065 um2 only at a rounded 331,200 um2 of cells. With the 331,048 um2
that the floorplan prints it needs 246.93 rows, so 247, and gives 1,028.64
x 941.22 um (968,177 um2), under the ceiling, but 137 um2 more cells would
need a 248th row. A 250 um column gives 970,849 um2 and misses the
ceiling.

At the top, one more partition row adds 3.78 um of height and 19.2 um of
width, 46,879 um2 (1,232.28 x 6,161.76 um). The plan's goal for the top,
7,600,000 um2, leaves 53,865 um2 above the planned outline, which is room for one such
row and not two. The entry region depends on the top's cell area, since
the band takes what its cells need. It is 148.8 um at t32's 413,362 um2,
and every 1,000 um2 more takes 1,000 x 1.15 / 0.5 / 933.66 = 2.46 um from
it, so the entry region would reach its 40 um column at about 44,000 um2
(10.7%) of growth. The compact top t34 synthesized brx-1.2's function to
412,264 um2, and its floorplan gave a band of 890.10 um and an entry
region of 151.20 um.

Register port box
~~~~~~~~~~~~~~~~~

The SRAMs keep their height, so the room above FS0's halo falls from
445.36 to 388.66 um. The 160 um square box, starting 20 um above FS0 at
(2,276.48, 838.50) um, would end at 998.50 um, 30.8 um above the
partitions' north edge at 967.68 um, where the spine begins and its west
buses turn down into the band. The box therefore keeps its area and is
made about 200 um wide. At exactly 25,600 um2 it is 128 um high and ends
at 966.50 um, 1.2 um below that edge. The plan's 125 um height (25,000
um2) ends at 963.50 um, 4.2 um below it. Either holds the 4,474 um2 of
t32's group at under 20% density. ``flow/top/global_place.tcl`` places the
group in a square today, so the compact layout needs a box of its own
shape there. A 200 um box starting at P1's east edge plus 20 um reaches
8.5 um past FS0's east edge, over the SRAM channel, whose blockage ends at
828.50 um, below the box.

Clock trunk
~~~~~~~~~~~

The plan measures the trunk along the strip. The middle section's west
edge comes 503.0 um nearer the west pins (2,779.68 to 2,276.64 um), and
the run from that edge to P3's far edge grows by 219.4 um (the band's 99.4
um and 60 um from each of P2 and P3), so the strip's far end comes 283.7
um nearer. These agree with the plan's 500, 220 and 280 um. The trunk that
``flow/top/cts.tcl`` builds runs to the hub and back out, and it changes
as follows, with ``core_clk`` at 803.42 um in the partition as in the
trial floorplan (800.54 um in c16).

================================ ======================== ========================
figure                           t32                      compact, planned
================================ ======================== ========================
hub                              3,599.0 um               3,145.6 um
feed, entry to hub               3,586.9 um, 9 stages     3,133.5 um, 8 stages
each branch, hub to P0 or P3     2,016.5 um, 6 stages     2,183.3 um, 6 stages
trunk to P0 and to P3            5,603.4 um               5,316.8 um
P0's ``core_clk`` pin            x 1,582.46 um            x 962.30 um
P1 to P0 along the branch        998.88 um                1,058.88 um
================================ ======================== ========================

P0's pin moves 620.2 um west, not about 590 um. The pin groups start at
the column's west edge, which stays at 796.80 um from the partition's west
edge, so the pin moves with the partition. The plan's figure would fit a
pin at the column's centre, which moves 30 um east.

Nor does P0's tap need more padding than in t32. P0 is fed at the end of
the west branch, as P3 is at the end of the east one, and both stay
5,316.8 um of trunk from the port, so neither is padded. The padded taps
stay P1 and P2, which lie one partition pitch nearer the hub than the
outer pins, and that pitch grows by 60 um. At t32's average of about 0.46
ns a millimetre of trunk (2.585 ns over 5.6 mm to the partition pins), the
partition pins come about 0.13 ns earlier with one feed stage fewer, and
P1's and P2's pads grow by about 0.03 ns. The block's skew is set by the
SRAM floor and the deepest gated trees, so the trunk does not use up t32's
0.079 ns of spare skew. These are estimates until the compact top's clock
report and flat timing measure them.

By the plan, the outer partitions' words travel 60 to 140 um further to
the staging buffers, inside the top's 6.5 ns share of their budget. A
capture row in the middle of the wider band lies about 50 um further from
FS3, whose read path is the top's closest margin (+0.075 ns in t32), so
that path is the first one to read at placement. The carrier capture keeps
its place under the rx pins at the south end of the column, so the rx
trees and the lane spread keep their structure.

Capture rows in the compact top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wider band puts more of the top's registers behind gates whose trees
span over 600 um, and the latest top register moved from 4.430 ns
(t32, clock ECO, slow) to 4.578 ns in t34. The SRAM floor, 0.71 ns below
it, then held FS0's and FS1's SRAMs later than their rows less the lead,
and they led by 0.32 and 0.26 ns. Each capture row is the tree of one clock
gate, so the clock ECO of the compact top pads that gate's clock input
until the row leads its SRAM by the lead and the tolerance, one pad a row
and no later than the latest top register. In t35 and t36 the SRAMs lead
by 0.463, 0.523, 0.545 and 0.441 ns (FS0 to FS3), with setup at +0.083 ns
on the flow's extraction. FS3's row holds the latest registers and takes
no pad. Sign-off's worst setup path in t36 (+0.083 ns at slow) runs from
the register port's request synchronizer to its held write data, not from
a capture row.
