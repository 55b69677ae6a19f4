Release brx-1.2 (layout revision 2)
===================================

brx-1.2 is a metal-only change to brx-1.1's top: the register
``EGRESS_HELD`` and ``ID`` ``0x42525802``. The change is a scripted stage,
``make rev2-eco`` (``flow/top/eco_rev2.tcl``), on brx-1.1's final top
database. It reconnects spare cells and tie nets, routes the nets whose
pins changed, and checks that no cell was added, removed, moved or resized
before it writes the database. Sign-off runs on ``signoff/brx_rev2.toml``,
which includes the same locked top limits and holds ``[frozen]`` against
brx-1.1's final database.

brx-1.2 is released from the clean run of 7c53af4 (c17, t33, e5), gathered
by ``make release RELEASE_NAME=brx-1.2 HANDOFF_FLOW=`` with
``PARTITION_FROM`` at brx-1.1's package at 6167e67 (37 files; MANIFEST in
``runs/release_brx-1.2.MANIFEST``). Runs e1 to e4 came before it, on t32's
final database in the build of brx-1.1's clean run.

The patch
---------

The new logic was mapped by hand onto brx-1.1's netlist. A truth-table
search over the address, write-enable and state registers of
``u_core_regs`` found the nets that already decode a top register write
(``_06864_``), address bits 1:0 both low (``_05994_``) and address 0x01
(``_06190_``, the ID term). Egress already computes ``egr_valid`` with
``egr_ready`` low (``_07437_``, a ``nor2b`` beside egress). So the patch
needs only the decode of address 0x10 (seven gates), the clear, two muxes
for the flag's next state, the flag's read term, the ID's bit 1 term and
two repeaters that bring the hold-off 1 mm up to the register block.

The ID's bit 0 term on ``_21273_``/B1 gives way to the flag's read term,
since bit 0 of ``0x42525802`` is 0 and ``0x010`` read 0 before. Bit 1 gains
the ID term through a mux whose select and high input are the ID term
(``_21263_``/A1). The cells used and the per-group count are in the ECO
report (``eco_brx-1.2.rst``).

ECO attempts
------------

* e1: the patch with ``repair_antennas -jumper_only`` before the detailed
  route. The route stood at 4648 violations on the changed nets, then
  stopped on DRT-1231.
* e2: no jumper repair. Routed with 0 violations, and ``signoff --only``
  passed equiv, rtl, frozen and slack, but 15 clock trunk nets were open,
  one antenna stood at 216.6 on Metal3 at ``spare_02_8``/A1, and the flag's
  SCD was undriven.
* e3: the read term beside the flag, the jumper repair with its wires
  destroyed, and the trunk nets routed afresh. 0 violations and no antenna
  violation; its sign-off is below.
* e4: e3 again from the same start, which gave the same database to the
  byte.

In e1 the jumper repair left its global routes behind as wires. In the DEF
they lay on gcell centres, off the tracks, and the detailed router took
them as routed and could not repair them::

    - rev2_held ... + ROUTED Metal2 ( 2962800 961200 ) ( * 962520 )
      NEW Metal3 ( 2962800 968400 ) ( 2970000 * )
    [INFO DRT-0199]   Number of violations = 4648.   (iterations 0, 1 and 2)

e3 keeps the repair's guides and destroys those wires before the detailed
route. In e2 the incremental detailed route left 15 untouched trunk nets
(``core_clock_feed_*``, ``core_clock_east_*``, ``core_clock_west_*``)
open at their pins, as brx-1.1's ECO rounds had seen, so e3 routes the 255
nets with a non-default rule afresh on their guides. The SCD of the flag
was on a new net named like the chain's previous cell's output, because
the name lost its escapes in a Tcl list. e3 quotes the names, and the stage
now stops on any net that is not in the start database unless it is one
of its own ``rev2_*`` nets. The antenna came from the read term's mux in
group 02, 230 um from the flag on Metal3. In e3 the read term is a NAND and
an inverter of group 04, beside the flag and the read mux.

e3 and e4 agree in ``final.odb``, ``final.def``, ``final.v`` and every ECO
report (``cmp``), so the stage repeats at a fixed thread count.

Sign-off of e3
--------------

``signoff run signoff/brx_rev2.toml --record`` on e3 passed 30 checks and
failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail brx_carrier: build/signoff/brx_carrier/report.json says PASS,
            but changed since: rtl/top/brx.v, rtl/top/brx_core_regs.v
    SIGNOFF FAIL brx-rev2 (not signed off): 30 passed; failed: levels

The partition's sign-off in that build was c16's, run before the top's RTL
carried the change. The partition's own RTL did not change, but the check
reads the whole design's files. Against c17's partition sign-off, which ran
on the present RTL, ``levels`` alone passes (``--only levels``). So e3 is
not signed off as one run; the clean run gives the verdict that counts.

Among the checks that passed, ``frozen`` gives 0 cells added, removed,
moved or resized and 95 nets rerouted. ``equiv`` proves the patched netlist
equal to the revision's synthesized RTL, and ``rtl`` proves it equal to the
RTL with ``BRX_LAYOUT_REV2``. ``drc`` and ``lvs`` pass on the patched GDS.
Setup at slow and hold at fast are +0.075 and +0.065 ns as in t32. The
figures before and after are in the ECO report, written by
``scripts/eco_report.py``.

Own checks on e3's databases:

================================= ==================================================
check                             result on e3
================================= ==================================================
stricter antenna deck             PASS, no gate flagged
scan shift (``scan-sim-top``)     PASS, chain 16 shifts 1226 cells, 17 to 19
                                  1225, 1224 and 1225; the bypassed copy fails
four-state run on the revision    PASS, and fails without ``core_rst_n``
flat timing (``make handoff``)    PASS in both modes at slow and fast: setup +0.075 ns
                                  at slow, hold +0.065 ns at fast (func); the
                                  TopMetal2 check and the failure cases pass
power                             PASS: 102.99 / 127.23 / 157.44 mW at slow / typical
                                  / fast, the top and four partitions
================================= ==================================================

The standalone SDC check passes on all eight written files (both levels,
both modes, slow and fast, 18 checks each). These ran in a build whose
partition views and sign-off were c17's, which equal c16's in content. The
last failure cases of ``make handoff`` were still running when this record
was written. The top's hand-off views (``make views``) were not written
for e3, since they belong to the clean run.

The clean run (c17, t33, e5)
----------------------------

c17 is a clean run in ``/work/rel8`` from an empty ``build/``. It started
at bdb6267 with ``make -j3 top-final signoff-carrier`` and went on at
7c53af4 with ``make -j3 signoff SIGNOFF_FLAGS=--record`` in the same
``build/``, since the stages key on content. The commits between change
the bench, the records, the top's synthesis script and the own checks; no
stage of either level's layout had to run again except the top's two
syntheses, whose key now holds ``flow/top/synth.sh``. Both gave the netlists
that they had given before, so no later stage ran again.

* The partition (c17) signed off at bdb6267 and again at 7c53af4, both
  times with c16's figures (setup +1.062 ns, hold +0.083 ns, IR drop
  0.078%; ``runs/signoff.csv`` unchanged). ``signoff run --release`` passed
  on it (30 checks).
* The base top (t33) was synthesized from the RTL that
  ``scripts/base_rtl.py`` writes and built through the clock ECO and the
  final stage. Its netlist at synthesis equals t32's but for the source
  paths in its attributes (17,570 cells), its scan chain list and its
  clock ECO report equal t32's to the byte (``make top-start-check``), and
  its final DEF and netlist equal t32's (``cmp``). t33 was not signed off
  on its own.
* The revision (e5) is ``make rev2-eco`` on t33's final database. Its
  final DEF, netlist and ECO reports equal e3's to the byte, so the stage
  repeats from a rebuilt start too. ``signoff run signoff/brx_rev2.toml
  --record`` gave SIGNOFF PASS with every check run and nothing pending,
  ``levels`` and ``frozen`` included, and wrote e3's figures
  (``runs/signoff.csv`` unchanged). ``signoff run --release`` passed, its
  record check included (19 figures).

=========================================== ==============================================
figure of e5                                value
=========================================== ==============================================
setup, slow corner                          +0.075 ns
hold, fast corner                           +0.065 ns
block skew                                  0.602 ns
static IR drop                              0.112%
``frozen``                                  0 cells added, removed, moved or resized;
                                            95 nets rerouted
=========================================== ==============================================

Own checks of ``make signoff`` on e5's databases, all passed:

================================= ==================================================
check                             result on e5
================================= ==================================================
flat timing (``make handoff``)    func: setup +0.075 ns at slow, hold +0.065 ns at
                                  fast; shift: setup +10.753 ns at slow, hold
                                  +0.065 ns at fast; lane and clock reports written;
                                  every failure case fails
TopMetal2 check                   no shape on TopMetal2 in either GDS
scan shift (``scan-sim``)         chains 16 to 19 shift 1226, 1225, 1224 and 1225
                                  cells; the bypassed copy fails on chain 16
four-state run (``x-check``)      passes on the revision's RTL and fails without
                                  ``core_rst_n``
stricter antenna deck             no gate flagged on either level (911 s on the
                                  top's GDS)
standalone SDC check              all eight written files pass (18 checks each);
                                  every failure case fails
power                             102.99 / 127.23 / 157.44 mW at slow / typical /
                                  fast, the top and four partitions; the typical
                                  figure is sign-off's within 0.0001%
start check (``top-start-check``) t33's clock ECO report equals t32's to the byte,
                                  and a changed copy fails
masks (``make mask-diff``)        only Metal1 to Metal5 and Via1 to Via4 differ
                                  from t33's GDS; a copy with an Activ shape fails
================================= ==================================================

Masks
-----

``make mask-diff`` XORs t33's top GDS, which is brx-1.1's built again, with
e5's, hierarchically (KLayout's ``strmxor -u``), and names each layer from
the kit's layer properties. The same XOR against brx-1.1's released top GDS
gave the same nine layers and counts:

======== ================ ===========
layer    name             differences
======== ================ ===========
8/0      Metal1           35
10/0     Metal2           3525
19/0     Via1             414
29/0     Via2             769
30/0     Metal3           2127
49/0     Via3             159
50/0     Metal4           575
66/0     Via4             72
67/0     Metal5           116
======== ================ ===========

No other layer differs: Activ, GatPoly, the implants, Cont, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are brx-1.1's.

The partition
-------------

A GDS written again carries the time of writing, a SPEF its date and a
database the source paths of the checkout that built it. So c17's
partition equals c16's in content but not in bytes (the GDS in 1242 bytes,
each SPEF in its ``*DATE`` line, the database in 17 path strings). The
package therefore takes every partition file from brx-1.1's package, and
``scripts/partition_same.py`` (``make partition-same``) first holds each
one to the sha256 and size in ``runs/release_brx-1.1.MANIFEST`` and to the
file that c17 built: 14 of 14 pass (the LEF, netlist, three Liberty views
and four written SDC to the byte, the GDS per object by ``strmcmp``, the
three SPEF but their date line, the database outside its 17 source paths).
``make partition-same-fails`` sees it fail on a LEF with one more line, on
another GDS, on the fast SPEF given for the slow one and on the placed
database given for the routed one. The package's MANIFEST names brx-1.1's
partition sign-off (``--release`` on c16), judged on the packaged
database, and c17's, judged on the rebuilt one.

This needs brx-1.1's package at hand. On a new machine the partition
would be rebuilt, content-equal but not byte-equal, and the package would
have to be built with the rebuilt files (``PARTITION_FROM`` empty); its
MANIFEST would then differ from brx-1.1's in the GDS, SPEF and database
lines.

Wall time by stage
------------------

Condensed from ``scripts/stage_times.py build/`` on c17's build, with
each stage's start counted from its first log; the rows are the script's,
grouped by level. The build ran in two parts: the partition and the base
top ran at bdb6267 (0:00 to 2:30), the rest at 7c53af4 (from 3:00 on).
Stages under 30 s are counted in the last row. The syntheses are among
them, at 10 and 15 s, which is not their wall time: their logs were written
again later (the top's two by their second run at 7c53af4), so the table
does not give the syntheses' time.

======== ======== ========================================
start    wall     stage (below build/)
======== ======== ========================================
0:00:11  0:00:40  brx_carrier/3_1_global_place.log
0:00:51  0:00:38  brx_carrier/3_3_detail_place.log
0:01:36  0:02:33  brx_carrier/4_cts.log
0:04:08  0:16:33  brx_carrier/5_route.log
1:09:17  0:02:34  brx/logs/global_place.log
1:11:51  0:00:33  brx/logs/place.log
1:12:24  0:08:08  brx/logs/cts.log
1:20:32  0:28:04  brx/logs/route.log
1:48:38  0:20:04  brx/logs/eco.log
2:08:44  0:01:00  brx/logs/eco_more.log
2:09:44  0:20:02  brx/logs/eco_clock.log
2:29:47  0:00:37  brx/logs/final.log
3:00:45  0:03:56  brx_rev2/logs/eco.log
3:15:28  0:21:54  signoff/brx_carrier
3:37:24  1:03:52  signoff/brx-rev2 (drc 3832 s of it)
3:41:43  0:21:22  signoff_release/brx_carrier
4:12:17  0:18:14  signoff_release/brx-rev2
3:15:43  0:05:25  own_checks/antenna_carrier
3:20:14  0:14:56  own_checks/antenna_top
3:18:23  0:01:51  own_checks/scan_top
3:16:26  1:35:46  handoff (first log to last, failure cases included)
3:37:23  1:07:06  own_checks/power (first log to last)
4:41:18  0:03:23  sdc
         0:04:09  27 stages under 30 s each
======== ======== ========================================

The extraction logs of the ECO stages (``eco_extract.log``,
``eco_clock_extract.log``) lie inside their stages' rows. The top's
recorded sign-off took 64 minutes, 56 of them in one DRC deck; the
``--release`` run beside it took 18.

What brx-1.2 closes and leaves open
-----------------------------------

Closed: the change in metal alone on brx-1.1's top, its sign-off at both
levels with nothing pending, a repeatable ECO stage (e3, e4 and e5 give
the same DEF and netlist), a start shown to be brx-1.1's top, the masks shown to
be metal and via alone, and brx-1.1's partition files in the package.

Open, each described in "Open items and known weaknesses":

* The package's partition files can be brx-1.1's bytes only where brx-1.1's
  package is at hand (above).
* The open items of brx-1.1 stand, since the base layers are its own: the
  SRAM lead at FS0 to FS2, the antennas at the partition edge that
  sign-off does not see, diodes in each ECO round, the ECO that did not
  repeat between t28 and t29, and the rest of the README's list.
* The default mutant draw on the revision leaves survivor 95
  (``measuring`` of carrier 1's tracker not reset), with its reason in
  "Verification", section "Metal revision".
