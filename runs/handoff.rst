Hand-off checks
===============

These runs bring up the hand-off checks of ``make handoff``: flat timing
with the clock and lane report, the TopMetal2 check and the floorplan check
on the routed partition. The first ones read the partition's c6 sign-off
(``build/so_carrier_full2``: its ``layout/final.v`` and
``parasitics/CORNER.spef``) before the top was routed. The last section
reads the routed top of run t8 with the partition of c7.

Partition alone
---------------

To check the timing set-up we first timed the partition alone in ``sta``,
with its own func SDC and the same netlist and SPEF that sign-off read.

=================== =============== =============== =================
corner              sign-off        our ``sta``     ``sta``, PDK's
                                                    cell Liberty
=================== =============== =============== =================
slow, setup         0.605           0.605           0.600
slow, hold          0.205           0.205           0.154
fast, setup         1.280           1.280
fast, hold          0.061           0.061
=================== =============== =============== =================

Slack in ns, worst over every path group. With the flow platform's cell
Liberty, which sign-off and the flow read, the figures agree to the
picosecond. The PDK's own copy (revision 0.1.4 against the platform's
0.1.3) has other pin capacitances and gives 50 ps less hold slack at the
slow corner. ``flat_timing.tcl`` therefore reads the platform's copy.

The same session gives the partition's clock figures from its own pins.
The top's part, from the block pins to the partition pins, comes on top of
these.

================================================= ============ ============
figure                                            slow         fast
================================================= ============ ============
``core_clk`` latency at 3,157 sinks, SRAMs too    1.742-2.082  0.742-0.888
``core_clk`` skew in the partition                0.341        0.146
``rx_clk`` insertion to the 17 capture flops      1.238-1.252  0.518-0.530
lane spread, late and early                       0.026, 0.020 0.014, 0.012
================================================= ============ ============

All figures in ns, late arrivals with the 5% derate. Against the limits
(0.5 ns of skew in a partition, 2.7 ns of rx insertion, 0.6 ns of lane
spread) the partition leaves 1.45 ns of rx insertion to the top at the
slow corner.

Boundary nets lose their parasitics
-----------------------------------

The first flat runs read the top's SPEF and then each instance's with
``read_spef -path``. A small test showed what OpenSTA does with a net that
crosses the boundary. One instance drove ``out_valid`` into a top wire of
500 ohm and 50 fF:

============================================= ============ ===================
SPEF read                                     wire on net  ``output6826`` delay
============================================= ============ ===================
none                                          0 fF         0.125 ns
partition only (``-path``)                    12.5 fF      0.141 ns
partition, then the top                       0 fF         0.128 ns
partition, then the joined top                72.5 fF      0.227 ns
============================================= ============ ===================

The net keeps one parasitic network, the last one read. The top's part
holds neither the driver inside the partition nor the loads there, so the
net is timed with its pin loads only, and ``report_parasitic_annotation``
reports nothing. ``scripts/stitch_spef.py`` now writes the top's SPEF with
the partition's part of each boundary net joined at the pin, and the flat
timing fails where a net on a partition pin has no wire.

A second trap was in the names. Written with the SPEF's own divider
``|``, a partition name such as ``u_delay_path/u_out_gate/u_cell`` became
``u_carrier0/u_delay_path/u_out_gate/u_cell`` in the reader, which then
looked for a hierarchy and warned 183,607 times. With ``/`` as divider and
``\/`` inside the partition's names every name was found.

Flat runs without a routed top
------------------------------

To run the scripts at full size we used the top's netlist written from
``build/brx/place.odb`` (no clock tree, no routing) and, where a SPEF was
needed, a synthetic one made in a scratch session: every top net as a star
of 100 ohm and 2 fF per pin. Its figures mean nothing as timing. What the
runs showed:

* The netlists link with no cell missing: 112,571 instances, 18,216
  registers, 12 SRAMs.
* The join finds 1,084 boundary pins (271 on each instance) and joins a
  partition net to each. With it, no loaded driver is unannotated and no
  boundary net is without wire. With the top's SPEF as written, 546
  boundary nets have no wire and 1,011 drivers are partly annotated.
* The partition's crossings, applied to each instance, find one scan pin
  from ``rx_clkN`` into ``core_clk`` (``u_fifo/read_binary[0]``) and none
  back.
* A session takes 1.5 minutes in func mode on 4 threads, of which the join
  takes 7 s.

Note that the partition's own SDC bounds ``u_fifo/bank[1].value[14]/SCD``
as a crossing from ``core_clk``. That path runs from an rx register, which
``all_registers`` lists under ``core_clk`` as well, so the bound relaxes an
rx to rx scan path. Scan data is not sampled in func mode, so nothing is
at risk, but the flat run does not repeat it.

Broken inputs
-------------

``make handoff-fails`` ran with ``HANDOFF_FLOW`` empty, the top's netlist
from placement and the synthetic SPEF standing in for the top's sign-off
run.

================================================== ===================================== ======
broken input                                       message                               result
================================================== ===================================== ======
partition SPEF that does not exist                 ``missing input``                     fails
one ``sg13g2_buf_4`` renamed in the partition      4 instances have no Liberty cell      fails
every 50th partition net dropped                   1,728 loaded drivers unannotated      fails
the top's SPEF not joined                          546 boundary nets have no wire        fails
5 ns of setup uncertainty on ``core_clk``          setup WNS negative                    fails
``rx_data0[3]`` 1 ns late                          lane 0 spread 1.005 ns                fails
clock paths 2.5 times slower                       ``rx_clk0`` insertion 2.926 ns        fails
TopMetal2 strap in a child cell                    1 shape on TopMetal2 134/0            fails
bad floorplan settings on ``final.odb``            crash, see below                      open
================================================== ===================================== ======

TopMetal2 and the routed floorplan
----------------------------------

``check_gds_layers.py`` finds no shape on layer 134 in
``build/brx_carrier/final.gds`` (208 cells, 34 layers). The top's GDS was
not there.

``check_floorplan.tcl`` stops on the routed partition:

::

   Error: check_floorplan.tcl, 98 invalid command name "odb::getWireShapes"

OpenROAD 26Q2 has no ``odb::getWireShapes``. The placed databases that CI
checks have no wires, so the loop never called it. A run-time copy of the
script in which the loop walks the wires with ``odb::dbWirePathItr``
instead gave these figures on ``final.odb``:

=============================================== ===========================
item                                            result
=============================================== ===========================
routing layers                                  ok, highest signal layer Metal5, nothing on TopMetal2
keep-outs                                       ok, 2 SRAMs
SRAM orientation                                ok, A in R0 at the north edge, B in MX at the south
scan chains                                     ok, 831, 831, 831 and 832 flops
utilization at the floorplan's database         51.8%
utilization of ``final.odb`` itself             62.9%, after tree, repair and diodes
pin sides                                       ok
channels                                        judged only at the top
=============================================== ===========================

The committed script now walks the wires with the path iterator, and gives
the same results on ``final.odb`` of c7 (utilization 51.9% at the floorplan).

The routed top, run t8
----------------------

``make -k handoff HANDOFF_FLOW= TOP_SIGNOFF=build/so_brx_1`` read the
sign-off netlist and SPEF of the top's run t8 and of the partition's c7.
The stitched SPEF joined all 1,084 boundary pins. Slack in ns:

=========== =============== ============ ============
mode        corner          setup WNS    hold WNS
=========== =============== ============ ============
func        slow            -0.072       -0.087
func        fast            +3.395       -0.091
shift       slow            -2.566       -1.664
shift       fast            +0.419       -0.802
=========== =============== ============ ============

In func mode the flat figures equal the top's own sign-off (setup -0.072 ns
on frame-store SRAM 3's read path, hold -0.087 ns on SRAM data inputs), and
the partitions keep +0.834 ns of setup and +0.187 ns of hold inside, with
at least +2.5 ns of setup and +0.48 ns of hold across their boundary. In
shift mode the worst setup paths run from ``scan_in[12]`` and
``scan_in[8]`` into the first cell of chain 0 in the far partitions
(-2.566 and -2.397 ns), which the section on run t10 explains. The top's
sign-off times the partitions by their Liberty views and does not see
these. The shift hold misses are the cfg_clk crossings
(``u_cfg_port.xfer_wdata[24]`` to ``u_core_regs.access_wdata[24]``).

=============================================== ============ ============ =======
clock figure                                    slow         fast         limit
=============================================== ============ ============ =======
``core_clk`` insertion from the port, latest    4.726        2.071        5.1
``core_clk`` skew over the block                0.673        0.298        0.8
``core_clk`` skew in a partition, worst          0.453        0.196        0.5
``rx_clkN`` insertion to the capture flops      1.331-1.334  0.556-0.557  2.7
lane spread, late, worst of four                0.110        0.033        0.6
=============================================== ============ ============ =======

``check_gds_layers.py`` finds no TopMetal2 in the GDS of t8 and of c7, and
every bad input of ``make handoff-fails`` fails with its own message. The
typical corner is not timed flat.

The routed top, run t10, with the reset split
---------------------------------------------

``make -k handoff HANDOFF=build/h_reset/handoff HANDOFF_FLOW=
TOP_SIGNOFF=build/so_brx_t10 CARRIER_SIGNOFF=build/signoff/brx_carrier``
read the sign-off netlist and SPEF of the top's run t10 and of the
partition's c7. The carrier resets now have the split of the
specification's reset timing in both modes: 10 ns for the top and 4 ns for
the partition in func mode, 16 ns and 4 ns of 20 ns in shift mode. The flat
run bounds each carrier reset through its partition pin by the sum, and
``resets.rpt`` gives each level's share. Slack in ns:

=========== =============== ============ ============ ============ ============
mode        corner          t8 setup     t8 hold      t10 setup    t10 hold
=========== =============== ============ ============ ============ ============
func        slow            -0.072       -0.087       -0.739       +0.117
func        fast            +3.395       -0.091       +3.395       -0.063
shift       slow            -2.566       -1.664       -2.201       +0.117
shift       fast            +0.419       -0.802       +0.651       -0.063
=========== =============== ============ ============ ============ ============

The same run with the shift SDCs as they were before the split gave the
same WNS in every mode and corner. No worst path moved, since every carrier
reset keeps more than 18 ns of slack against its new 20 ns in shift mode.

The worst paths of t10:

* func, slow, setup -0.739 ns: ``u_core_regs.u_req_sync.stage2`` to
  ``u_core_regs.access_wdata[22]/D``, the fanout tree that the ECO's route
  stretched, as in the top's own sign-off.
* func and shift, fast, hold -0.063 ns: ``u_merge.merge_data[20]`` to
  ``A_DIN[20]`` of frame-store SRAM 3, as in the top's own sign-off.
* shift, slow, setup -2.201 ns: ``scan_in[12]`` to
  ``u_carrier3/u_fifo/bank[1].value[1]/SCD``, and the same path of the
  other partitions (-1.976 ns on ``scan_in[8]``, -0.332 ns on
  ``scan_in[4]``, -0.305 ns on ``scan_in[0]``).

The shift setup misses are not reset paths. Chain 0 of every partition
begins with the FIFO's write side, which runs on the falling edge of
``scan_clk``. Both levels give the tester 16 ns after the rising edge on
``scan_in``: the top at its west pins, and the partition at its own pins,
where its SDC counts the tester and the top's path together. The flat path
therefore has the top's run from the west pins to the far partition on
top of the tester's 16 ns, against a falling edge 20 ns after the rising
one:

::

   16.000   20.481 ^ input external delay
    0.304   20.818 ^ input4741/X (sg13g2_buf_4)
    ...                four repeaters along the spine
    0.669   23.369 ^ place13248/X (sg13g2_buf_4)
    0.695   24.064 ^ u_carrier3/input6734/X (sg13g2_buf_4)
    0.606   24.670 ^ u_carrier3/u_fifo/scan_entry_delay_09667/X (sg13g2_dlygate4sd3_1)
    0.605   25.275 ^ u_carrier3/u_fifo/scan_entry_delay_19668/X (sg13g2_dlygate4sd3_1)
           23.074   data required time
           -2.201   slack (VIOLATED)

The scan simulation changes its inputs after the falling edge, and with
that timing the first cell takes its bit a full cycle later. The shift
budgets of the scan ports do not say so, and the overlap of the two
levels' 16 ns stays open.

The carrier resets reach every partition register well inside their
bounds. The top's part ends at the partition's first cell, and the
partition's part includes the recovery time:

=========== ============= ============= ============= ============= =============
reset       top, slow     partition,    total, slow   total, fast   bound, func /
                          slow                                      shift
=========== ============= ============= ============= ============= =============
rx_rst_n0   0.245         1.065         1.310         0.484         14 / 20
rx_rst_n1   0.311         1.103         1.413         0.519         14 / 20
rx_rst_n2   0.607         1.248         1.855         0.638         14 / 20
rx_rst_n3   0.570         1.233         1.803         0.627         14 / 20
=========== ============= ============= ============= ============= =============

Each ``rx_rst_nN`` pin sits in its carrier's pin group on the south edge,
under its partition (``rx_rst_n3`` at x = 5539.7 um), so the top's part is short for the far partitions
too. The longest reset path of the top runs from ``rx_rst_n3`` to its
``STATUS`` flag synchronizer at the west end (1.82 ns at the slow corner
in the top's own timing, against 20 ns in shift and 10 ns in func mode).

The cfg_clk crossings no longer miss hold in shift mode, because the ECO
gave the cfg_clk mux's test input its own tap. Shift hold is +0.117 ns at
the slow corner and -0.063 ns at the fast corner, both on the frame
store's SRAM inputs. A session of our own on the same inputs gave the
crossings themselves:

=================================================== ========== ==========
worst shift hold                                    slow       fast
=================================================== ========== ==========
``u_cfg_port.xfer_*`` to ``u_core_regs.access_*``   +0.362     +0.056
``u_core_regs`` to ``u_cfg_port``                   +1.753     +0.636
=================================================== ========== ==========

The worst of them is ``u_cfg_port.xfer_wdata[24]`` to
``u_core_regs.access_wdata[24]/D``. At the slow corner its launching clock
pin now sees 3.902 ns of early insertion against 4.372 ns late at the
capturing one (1.855 and 4.346 ns in t8). At the fast corner it keeps only
56 ps.

The new shift SDCs pass sign-off's sdc, constrained and exceptions checks
at both levels. The partition ran with ``--only
timing,sdc,constrained,exceptions`` on a scratch copy of its configuration
that reads c7's database as sign-off exported it (so_carrier), because
``build/brx_carrier/final.odb`` was being rebuilt. It passes every check,
with the same slack as c7's sign-off and 20 exceptions (19 before, the
shift bound of ``rx_rst_n`` now has its own line). The top ran the same
checks on the t10 snapshot with c7's views (so_top): sdc, constrained and
exceptions pass, and slack, clocks and electrical keep the misses of
``signoff/pending``. Electrical counts 453 pins over their capacitance in
func mode at the slow corner (18 in so_brx_t10), because the func SDC
that it read sets the 300 fF limit on every net.

The clock and lane figures of t10 at the slow corner are 4.801 ns of
``core_clk`` insertion, 0.726 ns of skew over the block, 0.453 ns within a
partition, 1.331 to 1.334 ns of ``rx_clkN`` insertion and at most 0.109 ns
of lane spread.

Every bad input of ``make handoff-fails`` failed with its own message up to
the floorplan case, including the new ``tests/cases/flat_late_reset.sdc``
(``rx_rst_n3`` driven 17 ns after the edge, and every cell of
``u_carrier2`` eight times as slow), which gave:

::

   FAIL: u_carrier2/rx_rst_n takes 7.078 ns to u_carrier2/u_rx_reset_sync/stage1$_DFF_PN0_/RESET_B, over the partition's 4.0 ns
   FAIL: rx_rst_n3 reaches u_carrier3/rx_rst_n at 17.570 ns, over the top's 16.0 ns

The floorplan check and its bad case did not run, because
``build/brx_carrier/final.odb`` was absent while the partition's flow was
being run again. The TopMetal2 check read ``build/brx/final.gds``, which
is not t10's GDS. The typical corner is not timed flat.

Run t19
-------

``make -k handoff HANDOFF_FLOW= TOP_SIGNOFF=build/so_brx_t19`` timed both
levels flat in ``sta`` on t19's sign-off netlist and SPEF (so_brx_t19) with
c8's, in both modes at slow and fast, with the reset budgets of the
specification's reset section. Three of the four sessions fail, each on
the miss that sign-off reports too:

::

   func  slow  FAIL: setup WNS -0.561 ns in func at slow_1p08V_125C
   func  fast  FAIL: hold WNS -0.057 ns in func at fast_1p32V_m40C
   shift slow  flat_timing: pass
   shift fast  FAIL: hold WNS -0.057 ns in shift at fast_1p32V_m40C

Shift mode now meets setup at slow: the carrier resets take 1.31 to 1.69 ns
of their 20 ns (top 0.25 to 0.63 ns against 16, partition 1.05 to 1.19 ns
against 4), where t8 missed the old 4 ns bound by up to 2.57 ns. Clock
report, slow corner (func):

::

   core_clk sinks           count  late min  late max      skew     limit
   block                    17435     3.872     4.644     0.772       0.8
   u_carrier0                3157     4.119     4.572     0.453       0.5
   lane     flops  insertion  early min late spread early spread   limit
   rx_clk0     17      1.327      1.186       0.080       0.061     0.6
   rx_clk3     17      1.329      1.188       0.082       0.063     0.6

At fast the lanes' insertion is 0.554 to 0.556 ns with a late spread of
0.019 to 0.024 ns. The TopMetal2, floorplan and bad-input parts of ``make
handoff`` ran in the same call; their results are in the build folder and
were not read for this record.

Run t21
-------

``make -k handoff HANDOFF_FLOW= TOP_SIGNOFF=build/so_brx_t21
HANDOFF=build/handoff_t21 HANDOFF_THREADS=2`` timed both levels flat on
t21's sign-off netlist and SPEF (so_brx_t21) with c8's, and every part of
the target passed, the bad-input cases included:

::

   func  slow  setup WNS  0.132 ns, hold WNS 0.187 ns   flat_timing: pass
   func  fast  setup WNS  3.388 ns, hold WNS 0.050 ns   flat_timing: pass
   shift slow  setup WNS  9.704 ns, hold WNS 0.187 ns   flat_timing: pass
   shift fast  setup WNS 12.707 ns, hold WNS 0.050 ns   flat_timing: pass

Flat hold at fast is 0.050 ns where sign-off, which times the partitions
by their Liberty views, reads 0.100 ns. The carrier resets take 1.31 to
1.74 ns of their 20 ns in shift mode at slow (top 0.25 to 0.58 ns against
16, partition 1.05 to 1.21 ns against 4). Clock report, slow corner
(func):

::

   core_clk sinks           count  late min  late max      skew     limit
   block                    17435     3.868     4.658     0.790       0.8
   u_carrier0                3157     4.138     4.591     0.453       0.5
   lane     flops  insertion  early min late spread early spread   limit
   rx_clk0     17      1.327      1.186       0.080       0.061     0.6
   rx_clk3     17      1.329      1.188       0.082       0.063     0.6

At fast the block's core_clk skew is 0.356 ns, and the lanes' insertion
0.554 to 0.556 ns with a late spread of 0.019 to 0.024 ns. The block skew
at slow leaves 10 ps to the 0.8 ns limit. The TopMetal2 check found no
shape on that layer in either GDS, and the routed partition meets its
floorplan targets.

Run t23
-------

``make -k handoff HANDOFF_FLOW= TOP_SIGNOFF=build/signoff/brx
HANDOFF=build/handoff_t23 HANDOFF_THREADS=2`` on t23's sign-off netlist
and SPEF with c8's failed one item, in func mode at slow:

::

   FAIL: core_clk skew 1.002 ns in block, over 0.8 ns

   core_clk sinks           count  late min  late max      skew     limit
   block                    17435     3.670     4.672     1.002       0.8
   u_frame_store.bank_slice[0..3] A_CLK, late: 3.717, 3.727, 3.687, 3.670

The four frame-store SRAMs' clocks arrived about 0.2 ns earlier than on
t21 (3.868 to 3.915 ns). The other three sessions passed. ``top_eco.rst``
(t24) gives the cause and the fix. t23 was not signed off to the end: its
full run was stopped in drc to sign off t24.

Run t24
-------

``make -k handoff HANDOFF_FLOW= TOP_SIGNOFF=build/signoff/brx
HANDOFF=build/handoff_t24 HANDOFF_THREADS=2`` timed both levels flat on
t24's sign-off netlist and SPEF with c8's, and every part passed, the
bad-input cases included:

::

   func  slow  setup WNS  0.044 ns, hold WNS 0.187 ns   flat_timing: pass
   func  fast  setup WNS  3.204 ns, hold WNS 0.050 ns   flat_timing: pass
   shift slow  setup WNS  9.919 ns, hold WNS 0.187 ns   flat_timing: pass
   shift fast  setup WNS 12.746 ns, hold WNS 0.050 ns   flat_timing: pass

Clock report, slow corner (func):

::

   core_clk sinks           count  late min  late max      skew     limit
   block                    17435     3.985     4.671     0.686       0.8
   u_carrier0                3157     4.154     4.607     0.453       0.5
   u_frame_store.bank_slice[0..3] A_CLK, late: 4.002, 4.061, 3.985, 4.100
   lane     flops  insertion  early min late spread early spread   limit
   rx_clk0     17      1.327      1.186       0.080       0.061     0.6
   rx_clk3     17      1.329      1.188       0.082       0.063     0.6

At fast the block's core_clk skew is 0.313 ns, the partitions' 0.196 ns,
and the lanes' insertion 0.554 to 0.556 ns with a late spread of 0.019 to
0.024 ns. The carrier resets take 1.31 to 1.76 ns of their 20 ns in shift
mode at slow (top 0.25 to 0.58 ns against 16, partition 1.05 to 1.22 ns
against 4). The TopMetal2 check found no shape on that layer in either
GDS, and the routed partition meets its floorplan targets. Flat hold at
fast is 0.050 ns where sign-off, which times the partitions by their
Liberty views, reads 0.071 ns.

Release package from t21
------------------------

The top's views were written from t21's final database at sign-off's
corner RC (``flow/top/views.tcl``, one OpenROAD session a corner), and
``make release HANDOFF_FLOW= HANDOFF=build/handoff_t21
TOP_SIGNOFF=build/so_brx_t21full`` gathered the package of 27 files. Each
view session's own timing on its SPEF equals sign-off's figures:

::

   slow  *C_UNIT 1.12 PF   worst slack max 0.132   worst slack min 0.285
   typ   *C_UNIT 1 PF      worst slack max 2.579   worst slack min 0.165
   fast  *C_UNIT 0.88 PF   worst slack max 3.422   worst slack min 0.100

Its MANIFEST was committed as ``release_brx-1.0_t21.MANIFEST`` and is
replaced by t24's (below). It recorded
the partition as SIGNOFF PASS and the top as SIGNOFF FAIL on the packaged
databases. The top's verdict is FAIL rather than OPEN only because no
signoff.csv row is recorded for a run that does not pass. The package was
gathered from a checkout of ``abcf567`` whose pending rows were t21's, as
the MANIFEST says, and t21's ECO itself ran at ``820a480``.

Release package from t24
------------------------

The top's views were written from t24's final database (``make views
THREADS=8``), and ``make release HANDOFF_FLOW= HANDOFF=build/handoff_t24
TOP_SIGNOFF=build/signoff/brx`` gathered the package of 27 files from a
checkout of ``ba1a815`` with no change against it. Each view session's own
timing on its SPEF equals sign-off's figures:

::

   slow  worst slack max 0.044   worst slack min 0.262
   typ   worst slack max 2.346   worst slack min 0.132
   fast  worst slack max 3.249   worst slack min 0.071

Its MANIFEST, committed as ``release_brx-1.0.MANIFEST``, records both
levels as SIGNOFF PASS on the packaged databases.
