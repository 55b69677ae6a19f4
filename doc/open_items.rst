Open items and known weaknesses
===============================

Both levels of brx-1.1 sign off (runs c16 and t32), and so do the
partition and the revised top of brx-1.2 (runs c17 and e5). The items below
are the margins, flow steps and checks that are still weaker than we want.
brx-1.2 changes only metal and via layers, so the items of brx-1.1's layout
stand for it too.

SRAM lead at the top
--------------------

Setup at the top is met by 0.075 ns at slow in t31 and t32 (0.037 ns in
t27), on FS3's read path (``A_DOUT[23]`` to ``capture_data[23]``). The
clock ECO's repair round closed that path after the SRAM's tap had moved
0.37 ns later. The clock ECO holds the block's skew under 0.8 ns (0.721 ns
in t32's flat timing) by keeping every SRAM clock within 0.71 ns of the
latest top register (4.43 ns at slow). The SRAMs therefore lead their
capture rows by 0.43 to 0.46 ns in t32 (0.30 to 0.43 ns in t27), short of
the full 0.45 ns at FS0 to FS2.

The latest top registers sit behind the clock gates. The clock report of
``make handoff`` (``clock.rpt``) lists each top clock gate with the latency
at its clock pin and at its registers. Read on t27's databases in func mode
at slow (late, with the SDC's derates), the taps hold the clock pins of all
55 gates within 3.49 to 3.62 ns, but the trees that the tree builder puts
behind them differ.

=================================================== ============== ============
registers behind the gate                           tree delay     levels
=================================================== ============== ============
the 32 of each staging time word                    0.56 to 0.61   2
the other groups of 64 to 74                        0.71 to 0.87   3 or 4
FS2's and FS3's capture rows, ``u_staging2``'s      0.91 to 1.11   5 or 6
eight word gates
=================================================== ============== ============

Of those last ten, the six on the middle gates' tap end at 4.53 to 4.57 ns,
and FS3's row, on the tap for wide groups, ends at 4.65 ns. These set the
block's latest register, while the time words end at 4.16 to 4.21 ns. Only
four of the ten (FS3's row and ``u_staging2``'s words 1, 3 and 4) are on
the wide tap, whose rule is a spread over 600 um at the tree stage. The
clock ECO pads the SRAM taps only, so no register tap is moved on extracted
wires. The reading of t27's report and a trial of the wide tap from 450 um
(t30) are in the run record
`The top's latest registers (t27 read again, t30) <../runs/top_t30.rst>`_.
Two fixes have not been tried yet: giving the wide tap to every gate whose
tree is five or more levels deep, and balancing the register taps again in
the clock ECO.

Antennas at the partition edge
------------------------------

Sign-off's antenna check does not see nets that cross the partition edge,
because the partition's abstract carries no antenna figures, and the kit's
deck counts a driver that only a higher metal joins as protection.
``make antenna-strict`` runs the stricter deck of the sign-off tool's
closing help on both levels' final GDS and fails on any gate over 220. t24
failed it with 78 gates over 220, t25 with 16, t26 with 10 and t27 with 2.
The last two lie inside the frame-store SRAM FS1 (251.2 on Metal3), behind
address pins whose top wires are long. The top now fixes a diode beside
every SRAM input that logic drives, and t28, t31 and t32 pass with no gate
flagged. The runs are described in the run record
`Stricter antenna deck on c8 and t24 <../runs/antenna_strict.rst>`_.

Diodes in every ECO round
-------------------------

Each ECO round adds 15 to 80 diodes beside loads of nets across the
partition edge, also in rounds that change few cells (22 in t31's repair
round, which resized two). A likely cause, not checked, is that the
legalizer moves a diode placed on its load by more than the 10 um that the
next round accepts as beside it.

ECO that did not repeat
-----------------------

The ECO did not repeat between t28 and t29. Their route stages gave the
same database (15 bytes apart, the checkout's path), and the first ECO's
first extraction already read different misses. t28 ran from the working
checkout of its time, which was not compared with 77521d3, and the cause
was not looked into. The clock ECO repeated to the ps when run twice on
t29's database.

Clock-pin slew at the top's route stage
---------------------------------------

The top's route stage no longer repairs clock-pin slew. The upsizing in
``repair_clock_pin_slew`` goes round the resizer (``replace_cell``), and
the next estimate on the global route stopped with EST-0104 (inconsistent
parasitics state) in t25. The ECO repairs the slew on extracted wires.

Standalone SDC at the typical corner
------------------------------------

The standalone SDC are written for the slow and fast corners, where timing
is signed off, and not for the typical corner.

Mutants without a case
----------------------

P15 (the first synchronizer stage of the FIFO read pointer not reset) has
no case, because both FIFO sides leave reset together and no port shows
it. In c9's sign-off P11 survived, because sign-off's analysis that sets it
aside as equivalent did not finish. With the new cases, the second draw
(``--seed 2``) catches 28 of 30 on each level. Its six survivors have
written reasons and no case, given in the Verification document, section
Second draw.

On the revision's RTL the default draw leaves survivor 95 (``measuring``
of carrier 1's tracker not reset) and the second draw the three survivors
of the base layout's; their reasons are in the Verification document,
section "Metal revision".

Partition bytes in a revision package
-------------------------------------

A partition written again differs from brx-1.1's in its GDS time stamps,
its SPEF dates and the database's source paths, though not in content. A
brx-1.2 package holds brx-1.1's partition bytes only when
``make release`` is given brx-1.1's package (``PARTITION_FROM``); on a
machine without it, the package would carry the rebuilt files, equal in
content, and its MANIFEST would differ from brx-1.1's in those lines. The
writers' time stamps and paths are not pinned.

Clock trunk nets in the revision's ECO
--------------------------------------

The metal revision (e5) reroutes 95 nets whose pins change, and it also
destroys and routes afresh all 255 nets of the core clock trunk, which
carry a non-default rule (``eco_rev2_trunk.txt`` in the stage's reports).
In the first trial of the ECO, the incremental detailed route left 15 of
those nets open at their pins although the revision touches none of them,
so the stage routes every trunk net afresh on its guides, as brx-1.1's own
ECO rounds do. e5 passes sign-off with them, but their wires are new, so a
revision does not leave the clock tree's metal as it was.

Leaving them alone would take a detailed route that does not open an
untouched net with a non-default rule. Short of a fix in the router, the
ECO could route the touched nets on a copy of the database and move only
their wires back onto the start database, then prove with sign-off's
routing, drc and lvs checks that every other net kept its wires. That has
not been tried.

Scan shift in CI
----------------

``make scan-sim`` shifts both levels' chains on their final databases (the
top's since t23, the partition's since c17). CI builds the partition only
through placement, so its scan shift reads the placed database, whose scan
paths lack the hold delay cells of the later stages. ``make x-check`` runs
in CI.

Guides of the detailed route
----------------------------

The detailed router refuses guides that the global router marked congested
(DRT-0352), so each detailed route reads its guides back from a file. This
stands in for a router setting that the tool does not offer.

Density rules
-------------

The partition's DRC run leaves out the density rules.

Text file busy in the mutants check
-----------------------------------

One CI dry run failed in ``signoff``'s mutants check with "Text file busy"
while starting a bench run, and the same commit passed when run again. The
cause lies in ``signoff``, not in the project. Its mutants check first runs
each bench run on the bench binary. It then writes a wrapper script for it
(``mutants/bench0/test=NAME.sh``, a CPU-time limit and an ``exec`` of the
binary) and starts that script about 0.3 ms later, while other threads of
the same process (24 of them with ``-j 4``) start other runs. A child
forked by another thread in that gap holds the script open for writing
until it calls ``exec``, and Linux refuses to run a file that is open for
writing.

The project gives no bench command and runs nothing beside ``signoff``, so
CI can still fail now and then without a fault in the project. This is an
open item of the tool (tool: the mutants check writes and executes each
wrapper while other threads fork). It has no row in ``signoff/pending``,
because a row under which nothing fails makes a full run fail. On
``signoff`` 1.6d the mutants check passed at both levels (so_carrier_mut3,
so_brx_mut3), and again in every run made for brx-1.2: the revision's
function checks, the recorded and ``--release`` sign-offs of c17 and e5,
and a CI dry run of 7c53af4 (partition and revision), seven passes in all
with no "Text file busy". That makes the race rare, not gone, so the item
stays open.

Width of the spine
------------------

The spine carries 561 nets at 73% of the adjusted tracks rather than the
planned half. Global and detailed routing of the top were clean at this
width (runs t8 to t10 and t16), so the outline stands.

Compact layout (brx-2.0)
------------------------

The builds of the compact layout are recorded in the run records "Compact
layout, builds before the release" and "Release brx-2.0".

* FS3's SRAM leads its capture row by 0.441 ns at slow in t35 and t36,
  9 ps short of the plan's 0.45 ns; FS0 to FS2 lead by 0.463 to 0.545 ns
  since the clock ECO pads their rows. FS3's row holds the block's latest
  registers (4.599 ns), and its SRAM stands at the floor that the block's
  skew limit sets (the latest top register less 0.71 ns), so neither can
  move. What would: the wide tap for every gate whose tree is five or more
  levels deep (see "SRAM lead at the top"), which would take the latest
  registers, and with them the floor, earlier.
* The stricter antenna deck passes with no gate over 220, but flags four
  gate shapes between 200 and 220, where brx-1.2 flagged none. All four
  are inside the partition's delay-line SRAMs, two behind ``A_ADDR[5]`` of
  each bank (Metal3, 215.3 at (399.68, 150) um in ``u_bank1`` and 206.4 at
  (399.68, 783) um in ``u_bank0``), and the top's GDS flags the same four
  and none of its own (t36; t34 flagged one more, at 208.1 on Metal2). The
  address net of ``u_bank1`` runs about 400 um from its driver, a
  placement buffer, and ``check_antennas`` reads 144.7 on the same net.
  The top places a diode at every SRAM input that logic drives
  (``sram_pin_diodes``), the partition does not. Doing the same in the
  partition's route stage would rebuild both levels, and was not tried.
* Clock row pads are sized and never removed, since a pad inserted and
  removed again at one gate left a net unrouted twice (t35). The cause in
  the incremental global route was not found; the pads of the SRAM taps
  (``pad_tap``) still insert and remove, and no SRAM tap net has been left
  unrouted in any run.

brx-2.1 (c21, t38)
------------------

The RTL that mends the first fragment after a reset and the hold floor was
laid out as c20 and t37 (t37a with the top's antenna ECO, run record
"Receive mends"). The arming flop that keeps a beat captured during a
reset out of the carrier FIFO came after, and both levels were laid out
again as c21 and t38, released as brx-2.1 (run record "Release
brx-2.1"). Both levels sign off.

* FS2's SRAM leads its capture row by 0.406 ns at slow in t38, below the
  plan's 0.45 ns; FS0, FS1 and FS3 lead by 0.586, 0.565 and 0.453 ns
  (t37a: FS3 at 0.383 ns).
* The crossing from the FIFO's ``core_clk`` reset synchronizer into the
  write side's clears and the arming flop's clear is listed in the
  partition's sign-off as scheme ``other``, which is taken on its reason.
  The reason (only the Gray pointer's bit 0 can change at the first
  carrier edge after the release, and the arming flop has the half cycle
  up to the writing edge to settle) rests on the bench and on reading the
  RTL, not on a proof.
* With the arming flop, the first stage of the FIFO's reset synchronizer
  stuck at 1 (a release one ``core_clk`` edge early) survives the
  partition's mutants. Its only effect at the ports is on beats between
  the release and the first edge that the specification gives, which may
  be stored or lost; the case that caught it on c20's RTL found a strobe
  stored, which the arming flop now prevents in either case. It has no
  case, and its reason is in the Verification document, section
  "Mutants of the arming flop's RTL".
* The second mutant draw (``--seed 2``) has not been run on this RTL, nor
  on c20's.
* A carrier that returns ahead of the others gets a floor of its own
  ``dly_max`` plus ``HOLD_SPAN`` plus ``GUARD``. With a lead of thousands of
  cycles its short fragments can then wait longer than ``RELEASE_LIMIT``
  and be dropped at the head until it has acquired again, and a large
  ``HOLD_SPAN`` can overfill the fastest carrier's delay line. The
  specification gives no limit on the settings for this.
* The specification keeps 4 ``rx_clkN`` cycles in a carrier reset's
  minimum, which the FIFO no longer needs, since its write side is cleared
  and released on ``core_clk``.
