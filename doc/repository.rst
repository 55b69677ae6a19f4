Repository
==========

The repository holds the bonding receiver ``brx`` and its carrier
partition ``brx_carrier`` from the RTL to the hand-off package. It builds
from its own checkout and the installed tools, and make runs every stage.

Layout of the repository
------------------------

================ ==============================================================
folder           contents
================ ==============================================================
``rtl/``         Verilog: ``common/`` wrappers, ``carrier/`` the partition,
                 ``top/`` the top
``tb/``          the top-level testbench and its reference model
``tests/``       unit testbenches and our own test inputs (``tests/cases/``)
``model/``       Murphi models
``constraints/`` SDC of each level and mode
``flow/``        ORFS synthesis settings and our own Tcl stages, by level
``signoff/``     sign-off configuration, locked limits and the pending list
``designs/``     the design descriptions that sign-off reads
``doc/``         specification, interface, design review, verification,
                 protocol model, integration notes, physical design and
                 these notes
``runs/``        the table of runs and a record of each
================ ==============================================================

Build results go to ``build/``, which is never committed. Stages rerun when
the content of their inputs changes.

One layout is built, brx-2.0's (``LAYOUT=compact``, the default and the
only value): the partition with a 240 um interface column and the top
in a strip of 6,142.56 x 1,228.50 um, both from ``rtl/``, under
``build/compact``. Sign-off writes its runs to ``build/signoff`` under the
configuration's name, ``brx_carrier-compact``
(``signoff/brx_carrier_compact.toml``) and ``brx-compact``
(``signoff/brx_compact.toml``).

``rtl/`` holds layout revision 2's function with the fixes that came after
it. brx-1.1's layout (``LAYOUT=base``) and its metal revision 2 (brx-1.2)
are built from commit a668660, where ``rtl/`` is brx-1.1's RTL and ``make
rev2-rtl`` applies the revision's patch to a copy. Their files stay in the
tree and no make target or CI step here reads them: ``eco/rev2_rtl.patch``,
``eco/base_rtl.sha256``, ``flow/top/eco_rev2.tcl``,
``scripts/mask_diff.py``, ``scripts/eco_report.py``, ``signoff/brx.toml``,
``signoff/brx_rev2.toml``, ``signoff/brx_carrier.toml`` and
``designs/brx_rev2.json``. The flow scripts keep their settings for
``base``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -j3 check``
     - the test command, which CI runs (``.ci/run`` calls it)
   * - ``make bench``
     - builds the testbench in Verilator and runs all twelve runs
   * - ``make model``
     - the Murphi models of the merge's order and credit protocol (outside
       CI)
   * - ``make -j3 signoff``
     - both levels from the RTL to GDS, ``signoff run`` on each (the
       partition first, and ``SIGNOFF_FLAGS=--release`` applies the release
       bars), the top's hand-off views and our own hand-off checks, the
       standalone SDC, power and the stricter antenna deck
   * - ``make top-spine``
     - global-route use of the spine at the middle section's two edges
   * - ``make carrier-place``, ``make carrier-cts``, ``make carrier-route``,
       ``make carrier-gds``, ``make carrier-views``
     - the partition's stages, each from the one before
   * - ``make top-place``, ``make top-cts``, ``make top-route``,
       ``make top-gds``
     - the top's stages, which build the partition's views first
   * - ``make views``
     - the top's hand-off views in ``build/views``: GDS, LEF, netlist, SDC,
       and SPEF and Liberty of each corner
   * - ``make handoff``
     - flat timing of both levels with the clock and per-lane skew report,
       the TopMetal2 check and the routed floorplan check, each also on a
       bad input
   * - ``make antenna-strict``
     - the stricter antenna deck on both levels' final GDS, which fails on
       a gate over a ratio of 220
   * - ``make sdc``, ``make sdc-check``
     - the standalone SDC of both levels, one a mode and corner, each
       checked alone in ``sta`` against the project SDC
   * - ``make power``
     - power of the top, of each partition copy and of the block at slow,
       typical and fast, from sign-off's workload run, which is made again
       with every copy counted
   * - ``make release RELEASE_NAME=NAME``
     - the hand-off package in ``build/release/NAME``: both levels' GDS,
       abstracts, timing models, SPEF and routed databases, the per-lane
       skew report, the integration notes and a MANIFEST with each level's
       sign-off verdict
   * - ``make release RELEASE_NAME=NAME PARTITION_FROM=DIR
       PARTITION_MANIFEST=MANIFEST PARTITION_SIGNOFF=FILE``
     - the same for a metal revision, with every partition file taken from
       an earlier release's package in ``DIR`` once
       ``scripts/partition_same.py`` has held it to that release's
       ``MANIFEST`` and to the partition of this build (``make
       partition-same``, and ``make partition-same-fails`` on four bad
       inputs); ``FILE`` is the ``report.json`` of that release's partition
       sign-off
   * - ``make scan-sim``, ``make x-check``
     - the scan shift through every chain of both levels' final
       databases, and the four-state run after reset

``make check`` runs ``signoff run --only lock,design,bench,coverage,mutants``
on ``brx_carrier-compact`` and ``brx-compact``. It then places the
partition and holds it to its constraints, macros and supplies
(``scripts/ci_place_check.tcl``), runs ``signoff run --early`` on the
placed partition and on the top's synthesized netlist, checks the
floorplan and scan targets (``scripts/check_floorplan.tcl``) and shifts the
placed partition's chains. It also runs the four-state run after reset,
the equivalence proof of the time base (``make equiv-time-base``) and the
proofs of the register counters (``make counter-proof``) and of the delay
line's write buffer (``make write-buffer-proof``). Each of our own
gates is also run on a bad input from ``tests/cases/`` and must fail there.

brx-1.1 was gathered by ``make release RELEASE_NAME=brx-1.1 HANDOFF_FLOW=``
into ``build/release/brx-1.1``, from its own commit. ``RELEASE_NAME``
defaults to brx-2.0.

RTL freeze
----------

The RTL is frozen as of commit e06a1a7. The last change before the freeze
came from a failing bench case. The carrier FIFO now drops every beat after
a lost one up to the next frame strobe (the Verification document, section
Design faults found). After the freeze an RTL change needs a reason from a
report, a review or a failing test. One has been made. The time base's
32-bit sums are carry-select adders (commit d6093da), because the area
mapping turned them into 30-level ripple chains that missed the period at
global route (t8). ``make equiv-time-base`` proves the module equal to the
old one, into whose text a sed writes the later change of the hold floor
in plain sums (GUARD joins the reference one stage earlier).

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - package and commit
     - signed off by
     - closed
     - open
   * - brx-2.1
     - 35 files from ``make release``, MANIFEST in
       ``runs/release_brx-2.1.MANIFEST``. Built by ``make -j3 top-gds``
       from an empty ``build/`` at 3b2230f up to the top's clock ECO, and
       from the top's antenna ECO on at 63897a3 in the same ``build/``,
       whose stages key on content; gathered at 8c5f00f, which changes only
       records, documents and the package's name against 63897a3.
     - c21 (``brx_carrier-compact``) and t38 (``brx-compact``), each
       ``SIGNOFF PASS`` and recorded (the top's record with ``--only`` on
       the checks that give the figures); ``signoff run --release`` passes
       on both levels.
     - A beat captured during a carrier or core reset is never stored,
       with a test that fails on the RTL before the mend; with it the mends of
       c20 and t37a (the first fragment after a reset, the hold floor with
       ``GUARD``). Every own check passes, and the stricter antenna deck
       flags no gate on either level.
     - FS2's SRAM lead (0.406 ns); the FIFO's reset crossing taken as
       scheme ``other`` on its reason; one partition mutant with a written
       reason and no case; the second mutant draw not run on this RTL.
   * - brx-2.0
     - 35 files from ``make release``, MANIFEST in
       ``runs/release_brx-2.0.MANIFEST``. Built by one clean ``make -j3
       signoff`` (begun at bf96540 in the same ``build/``, whose stages key
       on content, and ended at 79a36b3), and gathered at 544fa2a, which
       changes only records and documents against it.
     - c19 (``brx_carrier-compact``) and t36 (``brx-compact``), each
       ``SIGNOFF PASS`` and recorded; ``signoff run --release`` passes on
       both levels.
     - The compact outline (7,546,135 um2 against 8,259,004), with every
       target of brx-1.1 held on both levels and every own check passing;
       the six findings on brx-1.2; the split toward an output port in the
       ECO; capture-row pads in the clock ECO.
     - FS3's SRAM lead (0.441 ns); four gate shapes inside the partition's
       SRAMs between 200 and 220 on the stricter antenna deck; row pads are
       never removed, in place of a cause that was not found.
   * - brx-1.2
     - 37 files from ``make release`` with ``PARTITION_FROM`` at brx-1.1's
       package, MANIFEST in ``runs/release_brx-1.2.MANIFEST``. Built from
       7c53af4 by one clean ``make -j3 signoff`` (begun at bdb6267 in the
       same ``build/``, whose stages key on content), and gathered at
       6167e67, which changes only records and documents against it.
     - c17 (``brx_carrier``) and e5 (``brx``, layout revision 2 on t33),
       each ``SIGNOFF PASS`` and recorded; ``signoff run --release``
       passes on both levels. The package names brx-1.1's partition
       sign-off (c16) as well.
     - Layout revision 2 in metal alone: 16 spare cells, no cell added,
       removed, moved or resized, only metal and via layers changed. Every
       sign-off check and every own check on the revision; the start shown
       to be brx-1.1's top; the ECO stage repeats; brx-1.1's partition
       files in the package, held to brx-1.1's MANIFEST.
     - The items of brx-1.1 stand. The partition's bytes come from
       brx-1.1's package, which a new machine would not have.
   * - brx-1.1
     - 35 files from ``make release``, MANIFEST in
       ``runs/release_brx-1.1.MANIFEST``. Built from 2e0e5ee by one clean
       ``make -j3 signoff`` from an empty ``build/``, and gathered at
       03be33c, which changes only records and documents against it.
     - c16 (``brx_carrier``) and t32 (``brx``), each ``SIGNOFF PASS`` and
       recorded. ``signoff run --release`` passes on both levels.
     - Every sign-off check at both levels, with nothing pending. The
       stricter antenna deck on both levels (no gate flagged), and on t32
       ``make handoff``, the scan shift of both levels, ``make x-check``,
       the standalone SDC check (8 files) and ``make power``. Both levels'
       SDC are in the package.
     - The SRAMs lead their capture rows by 0.43 to 0.46 ns, short of
       0.45 ns at FS0 to FS2, because the latest top registers sit behind
       the deepest clock-gate trees. Each ECO round adds diodes at the
       partition edge again.
   * - brx-1.0
     - 27 files from ``make release``, MANIFEST in
       ``runs/release_brx-1.0.MANIFEST``. Commit ba1a815, gathered with no
       change against it, with the flow of 5d50e3b.
     - c8 (``brx_carrier``) and t24 (``brx``), each ``SIGNOFF PASS``.
       ``signoff run --release`` passes on both levels on c836ce4.
     - Every sign-off check at both levels, with nothing pending, and on
       t24 ``make handoff``, the top's scan shift and ``make x-check``.
     - The setup margin on the SRAM read path (+0.044 ns), the stricter
       antenna deck (t24 fails it), partition views on nominal wires, no
       spare cells, and hand-off SDC that need the sign-off tool's own
       procedures.

The clean run of 2e0e5ee (``make -j3 signoff SIGNOFF_FLAGS=--record``, runs
c16 and t32) signs off at both levels with every check run and nothing
pending, recorded in ``runs/signoff.csv``. The top has +0.075 ns of setup
at slow and +0.065 ns of hold at fast, and the partition +1.062 and
+0.083 ns. On t32's databases the stricter antenna deck flags no gate on
either level. ``make handoff`` (flat timing equal to sign-off's to the ps),
the scan shift, the four-state run, the standalone SDC check, ``make power``
and the failure case of each pass. t32 repeats t31 (t29's build with the
clock ECO onward run again on 2e0e5ee) to the last recorded figure.

The two clean runs before it stopped short. In 042962d (c14, t27) the
stricter antenna deck found two gates inside a frame-store SRAM over its
ratio, and in 77521d3 (c15, t29) the clock ECO ended at -0.012 ns of setup
on FS3's read path. The fixes are a fixed diode at each logic-driven SRAM
input (ba09fe9) and repair rounds on extracted wires after the clock ECO's
round (2e0e5ee). Each run and its wall time by stage are in the run record
`Release brx-1.1 <../runs/release_brx-1.1.rst>`_.

Since brx-1.0 the flow has gained spare cells on both levels, the
partition's views on sign-off's corner RC, antenna diodes on both sides of
the partition edge and at the SRAM inputs, no placement in the channels
between the frame-store SRAMs, a tap of its own for the clock gates with
wide register groups, corner RC at both levels' route stages, and the
ECO's routing round as one procedure. The run record
`Top from the placement (t25) on partition c9 <../runs/top_t25.rst>`_
describes the spare cells, the partition's views on sign-off's RC, the tap
for wide groups, the SRAM channels and the top's corner RC, and the run
record `Stricter antenna deck on c8 and t24 <../runs/antenna_strict.rst>`_
the diodes.
