Release brx-1.1
===============

brx-1.1 is released from the clean run of 2e0e5ee (c16, t32), gathered
by ``make release RELEASE_NAME=brx-1.1 HANDOFF_FLOW=`` at 03be33c with
``CARRIER_SIGNOFF`` and ``TOP_SIGNOFF`` at the ``--release`` runs (35
files; MANIFEST in ``runs/release_brx-1.1.MANIFEST``). This record holds the clean runs made for it and
what stopped each: c10 and t26 (0ecb2f1), c11 to c13, c14 and t27
(042962d), c15 and t29 (77521d3) and c16 and t32 (2e0e5ee), and t31, the
clock ECO onward again in t29's build.

Clean run of 0ecb2f1 (c10, t26)
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0ecb2f1,
with ``build/`` a link to an empty folder. A first start with
``SIGNOFF_FLAGS="--release --record"`` stopped at the partition's sign-off
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), and the run was started again from an empty
folder. The partition signed off (c10: setup +0.571 ns, hold +0.038 ns)
and ``signoff run --release`` passed on it beside the top's flow. The
top's flow ended after its clock ECO at +0.323 ns of setup at slow and
+0.077 ns of hold at fast (the flow's own figures on extracted wires).
The stricter antenna deck then failed the top's GDS (runs/antenna_strict.rst),
so make started no further target. The top's sign-off, already running,
was stopped by hand 42 minutes in to free the machine for the fix, so no
sign-off figure of t26 exists.

Wall time by stage, from the logs under that run's ``build/``
(``scripts/stage_times.py BUILD --min 60 --exclude signoff_release``;
generated, the separate release run of the partition left out). Stages run
side by side under make -j3, so the rows overlap. The top's sign-off row
ends where it was stopped.

.. code-block:: text

    ======== ======== ========================================
    start    wall     stage (below build/)
    ======== ======== ========================================
    0:01:27  0:02:00  brx_carrier/4_cts.log
    0:03:27  0:14:04  brx_carrier/5_route.log
    0:17:36  0:03:49  own_checks/antenna_carrier
    0:18:30  0:17:10  signoff/brx_carrier
    0:19:04  0:02:33  brx/logs/global_place.log
    0:22:09  0:09:50  brx/logs/cts.log
    0:31:58  0:25:06  brx/logs/route.log
    0:57:06  0:23:20  brx/logs/eco.log
    0:57:12  0:22:52  brx/logs/eco_extract.log
    1:21:05  0:09:10  brx/logs/eco_clock.log
    1:21:11  0:08:43  brx/logs/eco_clock_extract.log
    1:30:52  0:42:17  signoff/brx
    1:31:42  0:10:15  own_checks/antenna_top
             0:08:03  32 stages under 60 s each
    ======== ======== ========================================
    
    first log to last write: 2:13:09

Stopped before the top (c11 to c13)
-----------------------------------

Clean runs of f2b146d, a36c58c and cfa4ec1 were stopped in the
partition's route stage (a diode loop that did not converge) or stopped
there by themselves (the tree builder's crash, a pin diode off its port's
net). d6372b1's partition (c11) failed sign-off, and its top was stopped
in its route stage. Each change is in runs/antenna_strict.rst. c12 (0dd6df3) and c13 (f74338f)
were run in the working build, not from a clean checkout, to judge the
partition before another clean run.

Clean run of 042962d (c14, t27)
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 042962d,
with ``build/`` a link to an empty folder, on 4 threads for the partition
and 8 for the top. 042962d estimates the partition's global-route wires
on the top's layer fit at sign-off's corner RC, the fix for c13's slew
misses (runs/antenna_strict.rst).

* c14 signed off, every check run and nothing pending: setup +1.062 ns at
  slow, hold +0.083 ns at fast, IR drop 0.078%, mutants 96.7% (control
  100%). ``signoff run --release`` passed on it beside the top's flow,
  with its record check against the figures that the run had just
  written.
* The stricter antenna deck passed on c14 alone (no gate flagged) and
  failed on t27's merged GDS: two gates inside FS1 at 251.2 on Metal3.
  make then started no further target and waited for the top's sign-off.
* t27 signed off, every check run and nothing pending: setup +0.037 ns
  at slow on FS3's read path, hold +0.068 ns at fast, IR drop 0.108%,
  power 127.3 mW at typical, mutants and control mutants 100%. The
  figures are recorded in runs/signoff.csv.
* The hand-off checks that make had not reached were then run on that
  build with the flow held (``make -j4 views handoff sdc-check sdc-fails
  power HANDOFF_FLOW= ANTENNA_FLOW= SCAN_SIM_FLOW=``); the scan shift of
  both levels and the four-state run had passed within the first make.
  Flat timing of both levels' sign-off netlists and SPEF gives the same
  setup (+0.037 ns, slow) and hold (+0.068 ns, fast) as the top's
  sign-off through the partition's views; block skew 0.627 ns and
  partition skew 0.371 ns at slow.

No ``signoff run --release`` was run on t27, since the antenna deck stops
it from being released.

That second make started to build the partition again from synthesis,
and was stopped in the partition's route stage. Each partition stage's
key held whether its output existed, and in a build that the first make
had filled from empty every key was new to the second. The keys now hold
content alone, and a stage whose output is missing loses its stamp, and
the stages after it theirs, when make reads ``flow/carrier/carrier.mk``.
The rebuild had removed c14's ``final.odb`` from that build (sign-off's
own copies of the netlist and parasitics stayed); the hand-off checks
above had read their inputs before it. The failure cases of the hand-off
and SDC checks (``make handoff-fails sdc-fails``, each check shown to fail
on a bad input) then ran in a third make, with c14's ``final.odb`` put
back from sign-off's copy (``build/signoff/brx_carrier/layout/
final.odb``), and passed.

Wall time by stage of the first make, from the logs under that run's
``build/`` (``scripts/stage_times.py BUILD --min 60 --exclude
signoff_release``; generated, read before the second make rewrote the
partition's logs). The row for the hand-off checks is left out, since it
spans both makes, and so is c14's release run. Stages run side by side
under make -j3, so the rows overlap. The line of short stages may count
a few of the second make's first checks, which had started when the
logs were read.

.. code-block:: text

    ======== ======== ========================================
    start    wall     stage (below build/)
    ======== ======== ========================================
    0:01:25  0:02:03  brx_carrier/4_cts.log
    0:03:27  0:14:23  brx_carrier/5_route.log
    0:17:55  0:03:34  own_checks/antenna_carrier
    0:18:42  0:17:36  signoff/brx_carrier
    0:19:11  0:01:48  brx/logs/global_place.log
    0:21:31  0:07:47  brx/logs/cts.log
    0:29:18  0:23:52  brx/logs/route.log
    0:53:11  0:26:06  brx/logs/eco.log
    0:53:18  0:25:31  brx/logs/eco_extract.log
    1:19:18  0:21:13  brx/logs/eco_more.log
    1:19:26  0:20:36  brx/logs/eco_more_extract.log
    1:40:33  0:09:38  brx/logs/eco_clock.log
    1:40:42  0:08:58  brx/logs/eco_clock_extract.log
    1:51:06  0:01:25  own_checks/scan_top
    1:51:06  1:01:49  signoff/brx
    1:52:28  0:15:53  own_checks/antenna_top
             0:07:30  29 stages under 60 s each
    ======== ======== ========================================

    first log to the top's sign-off verdict: 2:52:55

Clean run of 77521d3 (c15, t29)
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 77521d3,
with ``build/`` a link to an empty folder, on 4 threads for the partition
and 8 for the top. 77521d3 adds the fixed diodes at the SRAM inputs
(ba09fe9) and the content-only partition stage keys (ee06d5c) to 042962d.

* c15 signed off with the figures of c14 to the last digit (setup
  +1.062 ns, hold +0.083 ns; ``runs/signoff.csv`` came out unchanged), and
  ``signoff run --release`` passed on it beside the top's flow.
* t29's route stage gave t28's database: the two ``route.odb`` differ in
  15 bytes, the checkout's path, and the global-route figures are the
  same (+0.097 ns setup, +0.217 ns hold at slow). From the first ECO's
  first extraction on, the two differ (t28: setup -0.133 ns, 55
  capacitance misses; t29: 4 slew, 50 capacitance). t28 ran from the
  working checkout of its time, and whether its scripts were those of
  77521d3 to the byte was not checked; the cause was not looked into.
* The clock ECO padded FS3's tap 0.37 ns later (3.519 to 3.885 ns at
  slow, for a lead of 0.46 ns), and its repair then read FS3's
  ``capture_data[23]`` at +0.070 ns. That repair timed the nets of the
  new and removed pads with no parasitics, since they have none until the
  round is extracted; extracted, the path read -0.012 ns at slow. The
  stage has no round after its first, so the flow went on to the GDS with
  that miss. The make was stopped by hand 5 minutes into the top's
  sign-off, and the next make (t31) rewrote the stricter antenna deck's
  folder before its run on t29 had written a result, so neither gives a
  figure of t29.

The fix (2e0e5ee): while the extraction after the clock round reads a
setup or hold miss, up to two rounds follow that repair on the extracted
wires alone, with no clock tap moved.

t31: the clock ECO onward again on 2e0e5ee, in t29's build
-----------------------------------------------------------

t29's clone was brought to 2e0e5ee (a fast-forward, no local change) and
``make -j3 signoff SIGNOFF_FLAGS=--record`` run again in the same
``build/``. The top's stage keys hold their inputs' content, so make
rebuilt the clock ECO and the stages after it (final, GDS, views) and
reran every sign-off run and own check; the partition's sign-off ran
again on c15 and passed with the same figures. This is not a clean run.

* Clock ECO: the clock round read -0.012 ns once extracted, as in t29
  (the stage repeats to the ps on the same database); one repair round on
  the extracted wires resized cells on the path and ended with no miss:
  +0.075 ns setup at slow, +0.065 ns hold at fast on the flow's
  extraction. SRAM leads over their capture rows 0.432 to 0.461 ns, the
  latest top register at 4.430 ns (the ECO's report, no derate).
* Sign-off: ``SIGNOFF PASS`` on the top, every check run and nothing
  pending, setup +0.075 ns at slow, hold +0.065 ns at fast, IR drop
  0.111%, power 127.26 mW at typical, mutants and control mutants 100%.
  The top's sign-off took 64 minutes beside a second build's flow.
* Own checks on t31's databases, all passing: the stricter antenna deck
  on the top's merged GDS (no gate flagged; 1,093 s on one thread), flat
  timing of both levels (setup +0.075 ns at slow, hold +0.065 ns at
  fast, as sign-off; block skew 0.721 ns and partition skew 0.371 ns at
  slow, insertion 4.652 ns, lane spread at most 0.093 ns), the scan
  shift of both levels, the four-state run, the standalone SDC of both
  levels and modes (8 files), ``make power`` (103.0 / 127.3 / 157.5 mW
  at slow / typical / fast) and the failure case of each.

The block skew rose from t27's 0.627 ns to 0.721 ns (limit 0.8), since the
SRAMs now lead their rows by about 0.44 ns where t27's led by 0.30 to
0.43.

Clean run of 2e0e5ee (c16, t32)
-------------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 2e0e5ee,
with ``build/`` a link to an empty folder, on 4 threads for the partition
and 8 for the top, started while t31's sign-off ran.

* c16 signed off with the figures of c14 and c15 to the last digit, and
  ``signoff run --release`` passed on it.
* t32's clock ECO read -0.012 ns after its clock round, as t29 did from
  another clone, and its repair round ended with no miss; its report is
  t31's to the byte, so the top's flow repeats across checkouts.
* t32 signed off, every check run and nothing pending: setup +0.075 ns
  at slow, hold +0.065 ns at fast. The run wrote the figures that t31
  had written, so ``runs/signoff.csv`` came out unchanged.
* ``signoff run --release`` on t32 ran beside its recorded sign-off, from
  a clone of f610346 (the same flow, constraints and RTL as 2e0e5ee, with
  t31's figures in ``runs/signoff.csv``) on the same ``build/``, and
  passed, its record check included (19 figures).
* The stricter antenna deck flags no gate on either level (c16 alone,
  t32's merged GDS), and the scan shift of both levels and the four-state
  run pass.

Wall time by stage, from the logs under that run's ``build/``
(``scripts/stage_times.py BUILD --min 60 --exclude signoff_release``;
generated, read when the top's sign-off had ended and the hand-off checks
were running, so their row is left out). Stages run side by side under
make -j3, so the rows overlap. The top's sign-off shared the machine with
a CI dry run for about 20 minutes and with its own release run for 25.

.. code-block:: text

    ======== ======== ========================================
    start    wall     stage (below build/)
    ======== ======== ========================================
    0:02:05  0:03:00  brx_carrier/4_cts.log
    0:05:04  0:20:41  brx_carrier/5_route.log
    0:25:52  0:05:42  own_checks/antenna_carrier
    0:27:04  0:20:47  signoff/brx_carrier
    0:27:49  0:02:48  brx/logs/global_place.log
    0:31:20  0:08:53  brx/logs/cts.log
    0:40:13  0:26:12  brx/logs/route.log
    1:06:27  0:19:47  brx/logs/eco.log
    1:06:35  0:19:13  brx/logs/eco_extract.log
    1:27:05  0:22:19  brx/logs/eco_clock.log
    1:27:13  0:21:30  brx/logs/eco_clock_extract.log
    1:50:33  0:02:06  own_checks/scan_top
    1:50:34  1:24:11  signoff/brx
    1:52:37  0:20:07  own_checks/antenna_top
             0:11:22  31 stages under 60 s each
    ======== ======== ========================================

    first log to the top's sign-off verdict: 3:14:45
