Own checks
==========

Sign-off judges each level alone, and the top sees a partition only
through its timing views. A few targets of the specification fall outside
it, and our own scripts cover them. ``make scan-sim`` shifts a pattern
through every chain of the routed netlists, and ``make x-check`` runs the
RTL in four-state Icarus through the resets and looks for unknown outputs.
``make power`` gives the power of the top and of each partition copy at
three corners. All three write under ``build/own_checks/``. ``make
handoff`` times the whole block flat across both levels, reports the clock
insertion, skew and per-lane spread that go with the hand-off, looks for
TopMetal2 in both GDS files, and runs the floorplan check on the routed
partition. It writes under ``build/handoff/``. Each check also runs on a
broken input and must fail there with its own message.

Scan shift
----------

``scripts/scan_sim.sh`` reads a placed or routed database in OpenROAD
(``scripts/scan_sim.tcl``), writes its netlist with ``write_verilog`` and
traces every chain from ``scan_in`` to ``scan_out``. A step of the trace
goes from a net to the ``SCD`` pin of the next scan cell, to the ``D`` pin of
a lockup latch (``sg13g2_dllrq_1``) or to the chain's ``scan_out`` port,
through any buffers, delay cells and inverters on the way. A net that leads
to more than one of these, or to none, or a cell that is reached twice,
stops the check. The trace gives each chain's length and polarity, which
the testbench (``scripts/scan_shift_tb.v``) then expects.

``make scan-sim``, which ``make signoff`` runs, shifts both levels on their
final databases (``build/brx_carrier/final.odb`` and
``build/brx_rev2/final.odb``). There the scan paths carry what the clock
tree and route stages added: in the partition, 252 hold delay cells
(``sg13g2_dlygate4sd3_1``) and 186 buffers lie between chain cells, where the
placed database has 186 buffers and no delay cell. CI builds the partition
only through placement, so ``make check`` runs ``make scan-sim-carrier`` on
``3_place.odb``. ``make scan-sim-carrier-final`` is the partition's part of
``make scan-sim``.

The testbench holds the level in shift mode: ``scan_mode`` and ``scan_en``
high, every reset inactive, ``core_clk`` at 40 ns (25 MHz) and ``rx_clk``
and ``cfg_clk`` low, because ``scan_mode`` selects ``core_clk`` at their
muxes. Each chain gets its own pseudo-random sequence (PRBS31) for the
longest chain's length plus 256 cycles. The bit seen on ``scan_out`` in
cycle n must equal the bit driven on ``scan_in`` in cycle n minus the
chain's length, and be neither X nor Z, for every n from the length on. A
chain that fails is searched for the delay that it does give, which
usually names the fault.

Inputs change a quarter period before the rising edge, after the falling
edge. Chain 0 of the partition starts with the 154 cells of the FIFO's write
side (storage, write pointer, read-pointer synchronizer and the carrier's
reset synchronizer), which are clocked on the falling edge of ``rx_clk``.
A falling-edge cell at the head of a chain takes its bit half a cycle
after the input changes. With this timing it does so in the same cycle as a rising-edge
cell would, and the chain gives its input back after exactly its 831 cells.
When we changed the inputs just after the rising edge instead, the same
chain gave the pattern back after 830 cycles. A tester program must use
the first timing or count the chain one shorter.

The netlist runs on the kit's cell models (``-DFUNCTIONAL`` for the SRAM).
In zero delay, a flop behind a clock tree sees its clock a few events late
and can take the bit that its neighbour has just shifted. The script
therefore gives every flop and latch output of a run-time copy of the cell
models a delay of 0.1 ns. The routed databases carry the clock trees that
this delay is for. The kit's
``sg13g2_slgcp_1`` model simulates in Icarus as it is, so we wrote no
model of our own.

At the top, the partitions are empty modules written from their abstract,
so only the top's own chains (``scan_in[19:16]``) are shifted there.

The broken input is a second netlist from the same session. The cell after
the middle of the first chain takes its ``SCD`` from the net that feeds the
middle cell, so the middle cell drops out and the chain is one cell
shorter. The make target runs it and requires that chain to fail.

Results on the final databases of c17 and e5:

========================= ===== ===== ============= ======= ====== ======== ======
database                  chain cells falling edge  lockups shifts compared result
========================= ===== ===== ============= ======= ====== ======== ======
brx_carrier/final.odb     0     831   154           1       1088   257      pass
brx_carrier/final.odb     1     832   0             0       1088   256      pass
brx_carrier/final.odb     2     831   0             0       1088   257      pass
brx_carrier/final.odb     3     832   0             0       1088   256      pass
brx_rev2/final.odb        16    1226  0             1       1482   256      pass
brx_rev2/final.odb        17    1225  0             0       1482   257      pass
brx_rev2/final.odb        18    1224  0             0       1482   258      pass
brx_rev2/final.odb        19    1225  0             0       1482   257      pass
========================= ===== ===== ============= ======= ====== ======== ======

The partition's ``3_place.odb`` gives the same chains and results. The
traced lengths agree with the stitching logs (3,326 cells in the partition
and 4,899 at the top, where layout revision 2 adds one flop to chain 16),
and no chain is inverted. The chains of a level differ by at most two
cells, well inside the 10% that the specification allows. One run took 16
to 23 s for the partition and 43 to 51 s for the top, nearly all of it in
Icarus.

======================================================================== ======================================================
broken input                                                             result
======================================================================== ======================================================
partition final, ``u_tracker/word_held[28]`` bypassed                    chain 0 fails, 125 of 257 bits wrong, back after 830
top final, ``u_core_regs.u_fragments.value[28]`` bypassed                chain 16 fails, 124 of 256 bits wrong, back after 1225
======================================================================== ======================================================

The shift leaves out the following:

* capture, and every path that shift mode does not use;
* timing, since the models have no delays beyond the 0.1 ns, so the clock
  trees are in the netlists but their skew is not;
* the partitions' chains as seen from the top ports (``scan_in[15:0]``),
  which are checked in the partition's own netlist only;
* that ``scan_mode`` and ``scan_en`` reach no chain cell, and that no chain
  ends on a synchronizer's first stage. Sign-off's crossing check covers
  the second rule.

Reset state
-----------

``scripts/x_check.sh`` builds ``rtl/`` in Icarus (``-g2012``) with the
kit's cell and SRAM models and runs ``scripts/x_check_tb.v``. Every state
element starts unknown. All clocks run from the start: ``core_clk`` at
8.5106 ns, ``cfg_clk`` at 20 ns and ``rx_clk0`` to ``rx_clk3`` at 10.0,
10.1, 12.5 and 20.0 ns. The inputs stay idle (no strobe, no register
request, ``egr_ready`` high, scan off).

Every reset is asserted together and held for exactly its minimum length
from the specification's reset table. With these clocks, 16 ``core_clk``
cycles bound every one, so each is held 136.18 ns. After 200 core cycles,
each reset is applied again alone at its minimum length (``core_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3``, then ``cfg_rst_n``), with 100 core cycles
after each. The outputs are sampled on every falling edge of their clock
from the end of the first reset to the end of the run.

We count ``egr_valid``, ``egr_last``, ``egr_keep`` and ``cfg_ack`` as control
outputs, with ``scan_out``. The switch and the processor sample them in
every cycle, so an unknown there can start a false transfer or frame a
word wrongly, and each of them must be 0 or 1 in every sample.
``egr_data`` and ``cfg_rdata`` are data, read only with ``egr_valid`` or
``cfg_ack`` high. They fail the check only when they are unknown while
qualified, and are otherwise counted.

====================================== ================ ================ =======================
run                                    core_clk samples cfg_clk samples  unknown samples
====================================== ================ ================ =======================
all resets                             895              381              0 (data 0)
``core_rst_n`` left out at the start   895              381              199, check fails
``cfg_rst_n`` left out at the start    895              381              0 (``cfg_rdata`` 332)
``rx_rst_nN`` left out, each N         895              381              0 (data 0)
====================================== ================ ================ =======================

Building and running take about 1 s. Without the first ``core_rst_n``,
``egr_valid``, ``egr_last`` and ``egr_keep`` are unknown from the first sample
(144.67 ns) until the later core reset clears them, and the make target
requires this failure. The check does not see a missing carrier reset,
because core reset clears both sides of each FIFO and the idle beats fill
the capture flops within a few ``rx_clk`` cycles. Nor does it see a
missing ``cfg_rst_n`` at ``cfg_ack``. Icarus takes the default branch of the
handshake's ``case`` on an unknown state, and that branch lowers
``cfg_ack`` and returns to idle, so only ``cfg_rdata`` stays unknown until
the later ``cfg_rst_n``.

The reset check leaves out the following:

* any unknown that four-state simulation hides. An ``if`` or ``case`` on an
  unknown value takes one branch in Icarus, so a pass does not prove that
  every flop that needs a reset has one;
* the netlists, which are not simulated in four states;
* traffic, register accesses and resets in the middle of a transfer, which
  the testbench covers in two states;
* other clock phases and rates, and scan mode.

Power of each copy
------------------

Sign-off gives the power of each level at the typical corner, from the
testbench's workload run. ``make power`` computes it again in ``sta`` at
the slow, typical and fast corners (``scripts/power_corners.tcl``), on the
netlist and SPEF of each level's sign-off run, and adds up the block
(``scripts/power_table.tcl``). The run record Power at each corner gives
the method.

The partition's sign-off run simulates the top's RTL with the partition's
final netlist in all four copies, but keeps the activity of ``u_carrier0``
alone. The copies carry different traffic, so we make that run again with
every copy counted. ``scripts/power_replay.sh`` takes the bench's plusargs
from sign-off's ``activity/run.log.cmd`` (``+test=workload
+period_ns=8.5106 +verilator+seed+1``) and the files from
``designs/brx_carrier.json``, and builds the bench in Verilator with the
flags of ``tb/bench.mk``. The partition's ``layout/final.v`` stands in for
its RTL. The cells are modelled by Yosys from the typical Liberty, except
the clock gate ``sg13g2_slgcp_1``, whose Liberty function is a state table
and which ``scripts/power_replay.sv`` models. The kit's own cell models
cannot be used here. Verilator leaves the delayed reset of their
``$recrem`` check undriven, which holds every resettable flop in reset.

A probe is bound into each copy. ``scripts/power_probe.py`` writes the
bind statement with every net of the partition, 22,331 in c17, and
``scripts/power_counts.cpp`` counts each net's toggles and high time. A
value counts once time has moved on, so the steps of one instant make no
toggle, which is how sign-off counts. ``power_probe.py`` then turns each
copy's counts into a Tcl file of net activity (toggles per ns and duty), and
``power_corners.tcl`` gives every pin of a net its net's activity.

The replay must be sign-off's run. Its ``FIGURE`` lines must equal those
of sign-off's run log and it must end in ``BENCH PASS``, each copy's counts
must cover the run's length to 1 ps, and 95% of the pins must be annotated
as for the levels. The replayed ``u_carrier0`` must come within 0.1% of
its power from sign-off's own activity at every corner. In c17 it does to
four decimals, and every pin of each copy is annotated.

The build takes about 20 minutes, nearly all of it in compiling the
bench's main process, and is kept until an input changes. The run itself
takes 16 to 22 s. The integration notes give the results, and the run
record Power of each partition copy tells why the replay counts with a
probe and not with Verilator's trace.

.. list-table::
   :header-rows: 1

   * - broken input
     - expected failure
   * - activity file that does not exist
     - ``missing input``
   * - sign-off's activity with three lines of four dropped
     - activity on less than 95% of the pins
   * - replay log with ``FIGURE cycles 10874``
     - the replay does not repeat sign-off's run
   * - a copy's activity with half the run's length
     - the activity does not cover the run
   * - sign-off run folder that does not exist
     - ``missing input``
   * - ``+so_from_ns=2000`` in sign-off's command
     - the replay refuses a window
   * - partition netlist cut after 2 MB
     - the Verilator build fails
   * - ``+test=nosuch`` in sign-off's command
     - ``BENCH FAIL`` in the replay
   * - probe of a module that the netlist lacks
     - no nets of module ``brx_nosuch``
   * - counts of ``u_carrier4``, which does not exist
     - no counts for ``u_carrier4``
   * - counts with a word in a count's place, and counts cut after 999 nets
     - not a count, and too few counts
   * - power file with ``total_mw 2.29e+01.5``
     - no number for ``total_mw``
   * - ``u_carrier0``'s replayed total raised by 1% at fast
     - the replay is 1% from sign-off's activity

The check leaves out glitch power, since the runs have no cell delays.
Note also that the top's own figure comes from the top's sign-off run of
layout revision 2, while the copies' come from the partition's run, whose
bench has brx-1.1's top RTL. Sign-off adds the two levels in the same way.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one mode and one corner per
session, on the netlists and parasitics that sign-off wrote for each level
(``layout/final.v`` and ``parasitics/CORNER.spef`` of its run). The top's
netlist is linked with the partition's, which gives the four instances
``u_carrier0`` to ``u_carrier3``. The cells' Liberty is the flow
platform's copy, which the flow and sign-off read as well, and the SRAM's
is the PDK's. The constraints are the top's SDC of the mode
(``constraints/brx.func.sdc`` or ``brx.shift.sdc``) with every clock
propagated, 5% OCV and recovery, removal and clock-gating checks on.

The top's SDC sees a partition only as a timing view, so the crossings
inside a partition have no exceptions there. In func mode the script gives
each instance the bounds of the partition's own SDC again: 4 ns without
clock latency and no hold check from ``rx_clkN`` to ``core_clk`` and back,
and 10 ns into the scan data pins between the two trees. In both modes a
carrier reset is bounded through the partition pin by the sum of the two
shares that the specification's reset timing gives (14 ns in func, 20 ns
in shift), and ``resets.rpt`` checks each share on its own: the top's from
the port to the partition pin, and the partition's from its pin to every
clear behind it.

Parasitics need care. OpenSTA keeps one parasitic network for each net, on
the net at the highest level. After ``read_spef`` of the top and
``read_spef -path`` of each instance, a net that crosses the partition's
edge keeps only the part that was read last. The top's part ends at the
partition pin and contains neither a driver inside the partition nor the
loads there, so such a net is timed with its pin loads only, and
``report_parasitic_annotation`` does not notice. ``scripts/stitch_spef.py``
therefore writes the top's SPEF again with the partition's part of every
boundary net joined to it at the pin. The partition's other nets are read
with ``-path`` first, then the joined top. The stitcher writes ``/`` as
divider and escapes every ``/`` inside a partition name, because the
reader drops the escape of any other character and would look for a
hierarchy in ``u_delay_path/u_out_gate/u_cell``.

The script fails, and exits with 1, when:

* an input file is missing, or an instance has no Liberty cell after the
  link (it then stops);
* a driver with a load has no parasitics, or some of its loads have none,
  or a net on a partition pin has no wire at all (the sign of an unjoined
  top SPEF);
* the setup or hold WNS of the mode and corner is negative;
* in func mode, a clock or lane figure below is over its limit.

Besides ``setup.rpt``, ``hold.rpt`` and ``violators.rpt``, ``summary.txt``
gives WNS and TNS and the worst slack by where a path starts and ends:
inside one instance, into or out of an instance, or within the top. The
top's own sign-off sees the paths into and out of an instance only through
the partition's views, and the partition's sign-off sees them with its
port budgets in place of the top, so this table is where the two levels
are compared with the real paths.

Clocks and lanes
----------------

In func mode the same session sources ``scripts/clock_report.tcl``, which
writes ``clock.rpt`` and ``lanes.rpt``. A clock sink is the clock pin of an
edge-triggered register or SRAM that the clock reaches in func mode, and
latency is its late arrival from the clock's port at the top, with the
SDC's derate. The rx FIFO's write side, which is clocked on the falling
edge, counts from that edge. ``all_registers`` lists it under ``core_clk``
as well, through the test side of the rx clock mux, so sinks are kept only
where the clock actually arrives.

============================================ =======
figure                                       limit
============================================ =======
``core_clk`` insertion, every sink           5.1 ns
``core_clk`` skew over the block             0.8 ns
``core_clk`` skew within each instance       0.5 ns
``rx_clkN`` insertion to the capture flops   2.7 ns
per-lane spread                              0.6 ns
============================================ =======

The capture flops of lane N are the registers whose data pins ``rx_dataN``
and ``rx_frameN`` reach, and there must be exactly 17. For each flop we take
data arrival minus clock arrival, late against late and early against
early, and the spread is the larger of the two ranges over the 17 flops.
The input delay counts in the data arrival, so a bit that the SDC gives a
later arrival widens the spread as a longer board trace would. Skew here
is the range of late arrivals, so it includes the 5% derate.

TopMetal2
---------

``scripts/check_gds_layers.py`` runs in Python with the ``klayout`` module
(``$PYTHON_EXE``). It takes the GDS layer of TopMetal2 from the kit's layer
map (``sg13g2.map``, layer 134) and counts the shapes of every datatype on
that layer in every cell, texts included. Any shape fails, and the cell,
datatype and extent are printed. ``make handoff`` runs it on both levels'
``final.gds``.

Routed partition
----------------

``make handoff-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
partition's ``final.odb``, with utilization taken at the floorplan's
database as in CI. Channels between partitions are judged only at the top.

Broken inputs
-------------

``make handoff-fails`` runs every check on a broken input at the slow
corner in func mode and requires the failure and its message. Inputs that
would be large are made at run time from the real ones.

.. list-table::
   :header-rows: 1

   * - broken input
     - expected failure
   * - partition SPEF path that does not exist
     - ``missing input``
   * - partition netlist with one ``sg13g2_buf_4`` renamed to ``sg13g2_nosuch_4``
     - 4 instances without a Liberty cell
   * - partition SPEF without every 50th net (``tests/cases/spef_drop_nets.awk``)
     - loaded drivers unannotated
   * - the top's SPEF as sign-off wrote it, not joined
     - boundary nets without wire
   * - ``tests/cases/flat_tight_clock.sdc``, 5 ns of setup uncertainty on ``core_clk``
     - negative setup WNS
   * - ``tests/cases/flat_lane_skew.sdc``, ``rx_data0[3]`` 1 ns later than its lane
     - lane 0 spread over 0.6 ns
   * - ``tests/cases/flat_slow_clock_tree.sdc``, clock paths 2.5 times slower late
     - ``rx_clk0`` insertion over 2.7 ns
   * - ``tests/cases/flat_late_reset.sdc``, ``rx_rst_n3`` driven 17 ns late and ``u_carrier2`` eight times as slow
     - ``rx_rst_n3`` over the top's share, ``u_carrier2/rx_rst_n`` over the partition's
   * - GDS with a TopMetal2 strap in a child cell (``tests/cases/topmetal2_gds.py``)
     - 1 shape on TopMetal2 134/0
   * - ``tests/cases/floorplan_bad_settings.tcl`` on the routed partition
     - ``max_routing_layer`` is TopMetal2

The flat timing leaves out the following:

* the typical corner, and any corner mix within one session;
* signal integrity, since coupling capacitance is grounded as in sign-off;
* the partition's own port budgets, which the flat run replaces by the
  real paths;
* shift mode's clock report, since ``scan_clk`` alone runs there.
