Release brx-2.0 (the compact outline)
=====================================

brx-2.0 is brx-1.2's function (layout revision 2, ``ID`` ``0x42525802``)
in a lower, wider partition and a shorter strip: 6,142.56 x 1,228.50 um
(7,546,135 um2) against brx-1.1's 6,426.24 x 1,285.20 um (8,259,004 um2),
8.6% less. The partition is synthesized from ``rtl/`` and the top from
the patched copy of ``make rev2-rtl``, both from RTL to GDS. The outline
is derived in the physical design notes, section "Compact outline
(brx-2.0)", and reviewed in the design review, section "Review of the
compact outline". The builds before the release (c18, t34, t34a, t34b,
t35) are in `Compact layout, builds before the release
<compact_brx-2.0.rst>`_.

brx-2.0 is released from the clean run c19 and t36 at 79a36b3, gathered by
``make release RELEASE_NAME=brx-2.0 HANDOFF_FLOW=`` at 544fa2a, which
changes only records and documents against 79a36b3, with
``CARRIER_SIGNOFF`` and ``TOP_SIGNOFF`` at the ``--release`` runs (35
files; MANIFEST in ``runs/release_brx-2.0.MANIFEST``).

The clean run (c19, t36)
------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone, with
``build/`` a link to an empty folder, on 4 threads for the partition and
8 for the top. The run started at bf96540 and went on in the same
``build/``, since the stages key on content:

* at bf96540, the partition (c19) and the top through its second ECO
  stage. The checkout moved to 5f0f6e2 during the first ECO stage; that
  commit changes only ``flow/top/eco_clock.tcl``, which no earlier stage
  reads.
* at 5f0f6e2 and at 01cf5ae, the clock ECO with capture-row pads. Both
  times the final stage stopped on one row pad's unrouted net, as in t35
  (`Compact layout, builds before the release <compact_brx-2.0.rst>`_);
  4a3d33e emptied ``signoff/pending`` in between.
* at 79a36b3, the clock ECO again, then the final stage, the GDS, both
  sign-offs and every own check. No stage before the clock ECO ran again.

c19's final DEF equals c18's rebuild in t35, and t36's final DEF, netlist
and clock ECO report equal t35's (``cmp``). Both levels gave SIGNOFF PASS
(recorded) with every check run and ``signoff/pending`` empty, and
``signoff run --release`` passed on both beside the recording runs, its
record check included:

    SIGNOFF PASS brx_carrier-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brx-compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS brx_carrier-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS brx-compact: 31 passed; not applicable: frozen, rebuilt, faults                   (--release)

c19 wrote c18's recorded figures again, and t36 wrote the first
``brx-compact`` rows of ``runs/signoff.csv``.

Own checks of ``make signoff`` on c19's and t36's databases, all passed:

================================= ==================================================
check                             result
================================= ==================================================
flat timing (``make handoff``)    func: setup +0.083 ns at slow, hold +0.049 ns at
                                  fast; shift passes at both corners; lane and
                                  clock reports written; every failure case fails
TopMetal2 check, floorplan check  pass on both levels
scan shift, final databases       partition chains 831, 832, 831 and 832 cells; top
                                  chains 16 to 19 at 1225 each; the bypassed copies
                                  fail
four-state run (``x-check``)      passes on the revision's RTL, fails without
                                  ``core_rst_n``
stricter antenna deck             passes on both levels, none over 220; four gate
                                  shapes inside the partition's SRAMs at 206.4 and
                                  215.3 (Metal3), the same four on the top's GDS
standalone SDC check              all eight written files pass (18 checks each);
                                  every failure case fails
power, three corners              103.48 / 127.81 / 158.07 mW at slow / typical /
                                  fast, each partition copy at its own activity;
                                  the typical figure is sign-off's within 0.0003%
================================= ==================================================

Wall time
---------

From the make log and the databases' times (``scripts/stage_times.py``
counts a stage from its log's birth, which the restarts kept, so its
figures for the restarted stages span every attempt):

================================================ ============ ==========
stage                                            start        wall
================================================ ============ ==========
partition, synthesis to routed views (c19)       00:45        19 min
top, synthesis to placement                      01:04        3 min
top, clock tree                                  01:07        10 min
top, route                                       01:17        31 min
top, first ECO                                   01:48        30 min
top, second ECO                                  02:17        22 min
top, clock ECO, two attempts stopped in final    02:40        30 min
top, clock ECO (79a36b3), final, GDS             03:13        13 min
partition sign-off, recording / ``--release``    03:13, 03:28 20 / 15 min
top sign-off, recording (drc 56 min)             03:33        56 min
top sign-off, ``--release``                      04:03        28 min
own checks after sign-off (flat timing, cases)   04:29        12 min
================================================ ============ ==========

From the empty ``build/`` to the last own check took 3 h 56 min, of which
about 33 min went to the two stopped clock ECO attempts and the restarts.
The power replay, the stricter antenna deck and the scan shifts ran beside
the top's flow and sign-off.

Before and after
----------------

brx-1.1 is c16 and t32 (the figures of the brx-1.1 release record and the
physical design notes; cell counts read from the same layout rebuilt as
c17 and t33, whose DEF equals t32's). brx-2.0 is c19 and t36. Figures are
sign-off's unless named; flat figures are ``make handoff``'s.

======================================= ============================= ==============================
figure                                  brx-1.1 (c16, t32)            brx-2.0 (c19, t36)
======================================= ============================= ==============================
partition outline                       978.72 x 990.36 um            1,038.72 x 933.66 um
partition area (limit 970,000 um2)      969,285 um2                   969,811 um2
top outline                             6,426.24 x 1,285.20 um        6,142.56 x 1,228.50 um
top area                                8,259,004 um2                 7,546,135 um2 (goal 7,600,000)
entry region / merge band               771.84 / 793.14 um            151.20 / 890.10 um
cells placed, partition / top level     22,973 / 32,711               23,295 / 32,743
cells at synthesis, partition / top     15,793 / 17,570               15,793 / 17,406 (revision 2)
partition utilization, floorplan        51.9%                         51.8% (51.9% routed check)
utilization, sign-off, partition / top  74.1% / 63.0%                 74.5% / 69.0%
wire length, partition / top level      1,173,710 / 3,828,096 um      1,206,372 / 3,834,188 um
setup / hold, partition                 +1.062 / +0.083 ns            +0.932 / +0.081 ns
setup / hold, top                       +0.075 / +0.065 ns            +0.083 / +0.049 ns
core_clk insertion, latest, flat (slow) 4.652 ns                      4.829 ns (limit 5.1)
block skew, flat, slow / fast           0.721 / 0.309 ns              0.705 / 0.301 ns (limit 0.8)
partition skew, flat, slow / fast       0.371 / 0.168 ns              0.348 / 0.163 ns (limit 0.5)
rx_clk insertion, flat, slow / fast     1.342 / 0.564 ns              1.382 / 0.586 ns (limit 2.7)
lane spread, flat, slow / fast          0.093 / 0.029 ns              0.108 / 0.035 ns (limit 0.6)
SRAM lead, FS0 / FS1 / FS2 / FS3 (slow) 0.432 / 0.443 / 0.434 / 0.461 0.463 / 0.523 / 0.545 / 0.441
static IR drop, partition / top         0.078% / 0.111%               0.064% / 0.095% (limit 1.5%)
power, slow / typical / fast            103.00 / 127.26 / 157.47 mW   103.48 / 127.81 / 158.07 mW
  (copies at their own activity)        (every copy at u_carrier0's)  (103.69 / 128.07 / 158.39 at
                                                                      u_carrier0's)
spare cells, partition / top            220 in 20 / 286 in 26 groups  220 in 20 / 286 in 26 groups
scan chains, partition / top            831-832 / 1224-1225           831-832 / 1225
stricter antenna deck                   no gate flagged               4 gate shapes at 206 to 215,
                                                                      none over 220
======================================= ============================= ==============================

The strip is 283.68 um shorter and 56.70 um lower. The entry region,
which carried little but the west pins' wires, fell from 771.84 to
151.20 um; the merge band grew by 97 um for the same cells. The wider band
and the lower partition move the latest core registers 0.18 ns later,
inside the 5.1 ns budget, and the rx trees keep their structure (lane
spread 0.108 ns). Power at typical is 0.4% higher with each copy at its
own activity against brx-1.1's four copies at ``u_carrier0``'s (0.6% with
both in that form): the partition's own run reads 23.46 mW against 23.15,
and the top's cells and SRAMs 34.24 mW against 34.67.

What brx-2.0 closes and leaves open
-----------------------------------

Closed: the six findings on brx-1.2 (physical design notes, the revision
as a patch, the README, the trunk-net open item, per-copy power, scan
shift on final databases), the compact partition and top at SIGNOFF PASS
with every own check passing, the split toward an output port in the ECO,
and capture-row pads that bring FS0 to FS2 to the plan's SRAM lead.

Open (doc/open_items.rst, section "Compact layout (brx-2.0)"): FS3's SRAM
leads its row by 0.441 ns, 9 ps short of the plan; the stricter antenna
deck flags four gate shapes inside the partition's SRAMs between 200 and
220, where brx-1.1 flagged none; and the row pads' never-remove rule stands
in for a cause in the incremental global route that was not found.
