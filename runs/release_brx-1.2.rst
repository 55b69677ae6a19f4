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

Runs e1 to e4 started from t32's final database (brx-1.1), in the build
of the clean run of 2e0e5ee, at eight threads. They are not the clean
run that a release needs, which is c17 below.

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

The clean run (c17)
-------------------

``make signoff`` needs brx-1.1's layout built again from its own RTL. c17
is a clean run of bdb6267 in ``/work/rel8`` from an empty ``build/``,
started with ``make -j3 top-final signoff-carrier``. The partition's flow
and sign-off finished (SIGNOFF PASS, with the recorded figures). Its GDS
equals c16's in content (``strmcmp`` finds no difference) but not in bytes,
since 1242 bytes of time stamps differ, so a package rebuilt this way does
not carry brx-1.1's partition GDS byte for byte. The top's ORFS synthesis
then stopped once, on a JSON file that two of its steps wrote at the same
time (``mem_dump.py``: ``JSONDecodeError``), and was started again. On the
second start the top's netlist, synthesized from the base RTL that
``scripts/base_rtl.py`` writes, equalled t32's line for line once the
source paths in its attributes are set aside (17,570 cells), and the scan
stage's chain list equalled t32's byte for byte. The run was in the clock
tree stage when this record was written, so the comparison of the clock
ECO report with t32's (``make top-start-check``) has not run yet. Its stages key on
content, so it can go on from the same ``build/`` in the same folder once
the release commit is checked out there, and the rev2 stages and both
sign-offs follow.
