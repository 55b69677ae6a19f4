Towards release brx-1.1
=======================

brx-1.1 is not released. This record holds the clean runs made for it and
what stopped each.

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
