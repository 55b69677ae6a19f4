Stricter antenna deck on c8 and t24
===================================

The top reaches each partition's pins with its own wires, and the
partition's abstract carries no antenna values, so sign-off's antenna check
never judges a gate whose net crosses the edge of ``brx_carrier``. The
kit's ``antenna.drc`` passes most of these gates too, because it lets a
diode protect the whole net even where only a higher metal joins it.
``make antenna-strict`` therefore runs a stricter copy of the kit's deck on
the final GDS of both levels and fails on any gate over a ratio of 220. The
kit's limit is 200, and the sign-off tool's closing help (section
ihp-sg13g2) lets a ratio up to 220 stand.

How it runs
-----------

``scripts/antenna_strict.sh`` writes the deck into its output folder at
every run, with the sed line of that help, from the kit's
``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``. In the copy a
layer's area counts unless a diode is already connected at that layer. The
script fails if any of the edits is missing from the copy, since a reworded
kit deck would otherwise run in its lenient form. KLayout runs in batch on
one thread and writes its report to an absolute path in the same folder.

``scripts/antenna_report.py`` reads the report. Each marker is one
transistor gate, so a cell input usually shows as two markers (its n and p
gates). The deck marks a gate once for each metal at which its cumulative
ratio is 200 or more. The reader keys a gate by its marker polygon and
keeps the largest cumulative ratio, which is the one that rule Ant.b
judges, with the lowest metal at which it is reached. A marker of any other
rule fails without allowance. A missing or unreadable report, a KLayout
error and a report without the Ant.b category of every metal fail as well.
``make antenna-strict-fails`` runs the reader on a small report in
``tests/cases/`` with one gate at 236.4 and one at 212, and on a missing
report. Both must fail, the first with exactly one gate over 220.

Results
-------

Both runs read the GDS that sign-off passed (``SIGNOFF PASS`` with its own
antenna check), one KLayout thread each, side by side.

================= ===== ===== ======== ====== ====== ================== ======= ======
level             run   gates over 220 worst  metal  location (um)      verdict time
================= ===== ===== ======== ====== ====== ================== ======= ======
``brx_carrier``   c8    2     0        218.1  Metal4 (388.46, 823.87)   pass    319 s
``brx``           t24   92    78       1066.4 Metal3 (4465.87, 1038.49) FAIL    1143 s
================= ===== ===== ======== ====== ====== ================== ======= ======

t24 fails the check. Its report reads::

    gates: 92
    gates over 220: 78
    worst: 1066.4 on Metal3 at (4465.87, 1038.49) in brx
    FAIL: gate at (4465.87, 1038.49) in brx, ratio 1066.4 on Metal3
    FAIL: gate at (4465.87, 1036.865) in brx, ratio 1066.4 on Metal3
    FAIL: gate at (4760.11, 1038.49) in brx, ratio 770.3 on Metal3
    ...
    antenna_strict: brx FAIL, 78 of 92 gates over 220

Of the 78 gates, 57 reach their ratio on Metal3, 17 on Metal4 and 4 on
Metal2. Of these, 36 stand in the top's band north of ``u_carrier1`` to
``u_carrier3``, 34 in the middle section and 8 inside the outlines of
``u_carrier1`` and ``u_carrier2``, on nets that cross the partition's edge.
The worst two are the input of ``place13168`` (sg13g2_buf_2) just north of
``u_carrier2``, on ``dly_max[102]``, which is bit 6 of that partition's
``dly_max``. The top's Metal3 on that net alone gives a ratio
of 984.6. The net reaches its driver inside the partition only above
Metal3, so the gate has no diode while Metal3 is made.

The two gates of c8 at 218.1 also appear in t24's report. Their markers
lie in the partition's cell and stand for all four instances. They are
under 220 and may stand.

Counting
--------

Counted by the largest single-layer ratio that a marker carries, the same
report gives 58 gates over 220 and a worst of 985 on Metal3 (the
``m3_ratio`` of the gate above). The figures of 58 and 985 given earlier
for t24 come from this measure. It leaves out the lower layers, and 28 of
the 92 marked gates have no single layer at 200 although the deck marks
them on their cumulative ratio. The check counts the cumulative ratio, as
the rule does.

c9 and t25
----------

c9 and t25 carry the diodes beside the top's loads of partition outputs.
c9's GDS passes with no gate at all (348 s). t25's fails with 23 gates,
16 of them over 220, worst 477.2 on Metal3 at (2293.085, 1036.74), on the
input of ``place12910``. Five of the eight cells are inside the partitions
on inputs whose first load alone has a diode, and three are top buffers on
nets that a top cell drives into the partitions (``runs/top_t25.rst``).
The fix is a diode beside every load of a net that crosses a partition's
edge, on both sides, and it needs new runs of both levels. The deck was
not run on t21. No marker of the via rules (Ant.d) or of the diode rules
appeared on any level.

c10 and t26
-----------

c10 and t26 come from ``make -j3 signoff`` of commit 0ecb2f1 in a clean
checkout with an empty ``build/``. They carry a diode beside every gate on
a net across the partition's edge: in c10, 136 beside the loads of the
partition's ports after the tree and 50 more after repair; in t26, 1677
beside the top's loads of nets on partition pins after the tree, 427 after
repair and 133 in the ECO rounds. c10's GDS passes (224 s). t26's fails
with 14 gates, 10 of them over 220, worst 353.7 on Metal2 at (4538.195,
993.125) (625 s). No top gate is among them. All five cells are hold
buffers inside the partitions, on the input nets ``dly_target[25]``
(``hold9712``, in ``u_carrier1`` to ``u_carrier3``), ``reg_req``
(``hold9705``, ``u_carrier2``) and ``reg_wdata[0]`` (``hold9679``,
``u_carrier3``). Their diodes had been placed at the buffers' places as
repair left them, before legalization, and stood 11 to 22 um away
afterwards. c10's own run of the deck cannot show this, because the wires
that break the ratio are the top's. The route stages and the ECO round now
legalize the new cells first, place the diodes at their final places, and
legalize again until no diode is added, with a reach of 5 um.

Pin diodes, c11 to c13
----------------------

Diodes beside the loads end where legalization puts them, and in the
crowded rows under the partition's pins that was up to 22 um away (c10).
A loop that placed another diode wherever one had moved too far did not
converge (74, 82 and 84 in three rounds), and diodes placed at the pins
after the tree ended 40 to 70 um from them. The partition now places one
diode for each signal input (``place_pin_diodes``, flow/common/
edge_diodes.tcl) in the nearest free site of the rows under its pin,
fixed before global placement: 133 of them, the farthest 18 um from its
pin centre to centre. A diode joined to the pin's metal protects every
gate on the net from the top's wires, wherever the gates stand. On the
way:

* the tree builder crashed (signal 11 in its latency balancing) on a diode
  on ``core_clk``'s net, so the clock inputs get none before the tree;
* ``buffer_ports`` moved 265 of the diodes behind the new port buffers
  with the ports' loads, so ``reconnect_pin_diodes`` puts each back on its
  port's net after it and at the route stage;
* with diodes on the outputs' nets as well (c11), repair took 69 output
  port buffers out and sign-off's port_buffers check failed, so the
  outputs get none (their nets hold no gate of the partition);
* c11 also failed sign-off's parasitics check on one spare tie net
  (``spare_02_low``: the inputs of ``spare_02_5`` were not joined to the
  tie in the extracted network, while LVS passed), which c12 and c13 did
  not repeat;
* c12 passes sign-off except for 7 pins over the 1 ns slew limit at slow
  (worst 1.355 ns on ``read_header[32]``, 290 um from an ``o21ai_1``) and
  the record check, which compares with c9's recorded figures. c13 repairs
  slew at the route stage with a 50% margin instead of 30%, and still
  fails the same way: 4 pins over, worst 1.252 ns on
  ``u_delay_path/read_data[32]``, 280 um from an ``o21ai_1`` in the delay
  line to a ``mux2_1`` in the release logic (setup +0.969 ns, hold
  +0.074 ns). On the route stage's database after repair, the placement
  estimate gives that pin 0.81 ns at slow, over the 0.5 ns that the margin
  aims at, so the route stage's repair on global-route wires did not see
  it. The cause is not settled; c10, without the pin diodes, had no such
  net. c13 alone passes the deck (2 gates, none over 220, worst 200.2).

No top was routed on these partitions in a clean run. To judge the pin
diodes in the merged GDS, the partition cell of t26's GDS was replaced by
each partition's GDS in KLayout (cell conflict set to overwrite; the pins
and outline are the same) and the deck run on the result:

===================== ===== ======== ====== ====== ======= ======
merged GDS            gates over 220 worst  metal  verdict time
===================== ===== ======== ====== ====== ======= ======
t26 as routed (c10)   14    10       353.7  Metal2 FAIL    625 s
t26 with c11          4     0        207.2  Metal4 pass    654 s
t26 with c12          4     0        207.2  Metal4 pass    604 s
t26 with c13          6     0        207.2  Metal4 pass    799 s
===================== ===== ======== ====== ====== ======= ======

The gates left lie outside the partitions (worst at (4232.45, 194.38)),
under 220, and
may stand. A top routed on the new partition has its own wires near the
pins, so this merge stands in for that run and does not replace it.

Clean run of 042962d (c14, t27)
-------------------------------

c14 is c13 with the route stage's global-route estimate on the top's
layer fit at sign-off's corner RC (``flow/carrier/route.tcl``). The fit
reads ``u_delay_path/read_data[32]`` at 1.07 ns on c13's global route,
where the platform's figures read 0.50 ns (Metal5 at 0.086 fF/um against
0.204 fitted), so repair now sees such nets. c14 signs off (setup
+1.062 ns, hold +0.083 ns) and passes the deck alone with no gate at all.

t27, the top routed on c14, has no top gate left on the partition edge,
and none of the partitions' gates is flagged. The deck fails it on two
gates inside the frame-store SRAM FS1 (``u_frame_store.bank_slice[1]``),
at (3156.95, 408.41) and (3158.76, 408.41), ratio 251.2 on Metal3
(Metal2 63.0, Metal3 187.3, no diode), and passes two more in FS1 at
204.1 on Metal4 (3194.5, 613.1). The first two share one net, behind the
address pins by FS1's east edge (``A_ADDR[5]`` to ``[7]`` stand at y 409
to 411). The SRAM's LEF carries antenna figures for each pin (gate area
0.20 um2 on ``A_DIN``), so ``check_antennas`` counts them and passed,
while the kit's deck counts the top's driver as protection. The stricter
deck counts diodes alone. The worst gate of the merged previews above
(207.2 at (4232.45, 194.38)) is of the same kind, in FS3.

The top now places a diode for each SRAM input that logic drives
(``sram_pin_diodes``, flow/top/setup.tcl): 304 on the four SRAMs, ties
left out. Left to the legalizer, diodes put at the pins ended up to
249 um away, since the rows beside the pins are crowded, so each goes
into the free sites nearest its pin, outside the 10 um halo, and is
fixed there: the farthest is 26.3 um from its pin, centre to centre.
The route stage places them before global routing and again after
repair, and each ECO round for nets that it splits.

t28 is the top's route stage and ECO stages run again from t27's clock
tree with the SRAM diodes, on c14, outside a clean run (the same stage
scripts on 8 threads, from a copy of t27's ``cts.odb``). The route stage
placed the 304 diodes before global routing and one more after repair;
the ECO rounds split no SRAM input net. Global routing ended with no gcell
over capacity and the detailed routes with no violation. The stricter
deck on t28's merged GDS flags no gate at all (PASS, 0 gates); the SRAM
gates of t27 and the worst gate of the merged previews are gone.
Its sign-off (``signoff run`` of the top on t28's database and c14's
views, from a clone of ee06d5c) passes every check but the record check,
which compares it with t27's recorded figures and fails on one: 315
excepted endpoints against 317. Setup is +0.032 ns at slow and hold
+0.080 ns at fast.

t31 (t29's build of 77521d3, clock ECO onward on 2e0e5ee; see
release_brx-1.1.rst) is the first top with the SRAM diodes built from its
own placement: the stricter deck on its merged GDS flags no gate (PASS,
0 gates, 1,093 s on one thread), and the partition's GDS (c15) passes
alone as c14 did.

t32, the top of the clean run of 2e0e5ee and of release brx-1.1, passes
the same way: no gate flagged on its merged GDS, nor on c16's alone.
