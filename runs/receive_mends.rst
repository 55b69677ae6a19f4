Receive mends: first fragment after a reset, and the hold floor (c20, t37)
==========================================================================

Two faults of brx-2.0's function were mended in the RTL of both levels,
and both levels were laid out again from RTL (c20, t37) rather than
patched by ECO.

* The carrier FIFO's write side left reset through a synchronizer on the
  falling carrier clock, so the first two carrier edges after a core or
  carrier reset wrote entry 0 without a pointer step. A demodulator with
  nothing to send stops its clock, so the first fragment after a reset
  lost its header beat, and the gearbox dropped the rest without a count.
  Both FIFO sides now leave reset from one synchronizer on ``core_clk``,
  and the write pointer is held in Gray code alone (f3b4201).
* With some enabled carriers lacking ``dly_valid``, the target's floor was
  the wrapped minimum plus ``HOLD_SPAN`` without ``GUARD``, so a carrier
  exactly ``HOLD_SPAN`` behind was overtaken by the write pipeline behind
  its last word. ``GUARD`` now joins the reference one stage earlier and
  both bounds carry it.

Layout revision 2 (``EGRESS_HELD``) was folded into ``rtl/`` in the same
commit, so make builds both levels from ``rtl/`` alone. brx-1.1's layout and
its revision 2 (brx-1.2) are built from a668660.

Tests
-----

The carrier front's unit bench sends a fragment six core cycles after a
release with the carrier clock stopped. It passes on the mended FIFO and
fails on the previous one (``FAIL 480815: first fragment after a core and
carrier reset``, then the fragment's words differ). The top-level bench
now releases every reset with the carrier clocks stopped and sends a
fragment on each carrier on the first edge that the specification gives,
and has cases for the core reset with every clock stopped, the carrier
reset with discarded beats, and a carrier returning exactly ``HOLD_SPAN``
and ``HOLD_SPAN - 1`` behind.

Before the testbench was changed, sign-off's bench on c20 already failed
``target_live`` (``TARGET 00000293``, where the previous model without
``GUARD`` gave ``00000286``) and ``reset_domains`` (a fragment that the
previous bench expected lost arrived), which is the mend seen by the old
bench.

Layout
------

``make -j3 top-gds`` in a fresh clone at 6b176ca with ``build/`` empty,
4 threads for the partition and 8 for the top. The partition took 52 min
to its views and the top 3 h 11 min more to GDS (route stage 62 min with
three detailed routes, first ECO stage six).

============================== ===================== =====================
figure                         c19 / t36 (brx-2.0)   c20 / t37
============================== ===================== =====================
partition setup / hold         +0.932 / +0.081 ns    +0.685 / +0.097 ns
partition utilization          51.8%                 51.7%
top setup at global route      +0.153 ns             +0.027 ns
top setup / hold, flow's own   +0.083 / +0.049 ns    +0.016 / +0.059 ns
SRAM leads FS0 to FS3 (slow)   0.463 / 0.523 /       0.442 / 0.510 /
                               0.545 / 0.441 ns      0.560 / 0.383 ns
============================== ===================== =====================

The partition's figures are sign-off's. The top's are the clock ECO's own
report on extracted wires, equal to sign-off's to the ps. The top's worst path at global
route was the reset recovery from ``u_core_reset.top_stage2`` into
egress, and the clock ECO ended with no misses after 0 repair rounds.

Sign-off
--------

Both levels were signed off at 10a9a0d (the testbench of the mends
included) with ``--record``, the partition and the top started together.

* The top (t37) passed 25 checks, among them slack (setup +0.016 ns at
  slow, hold +0.059 ns), bench (20 of 20), coverage, mutants, gatesim,
  equiv, rtl, crossings, routing and antenna. drc, lvs, power, ir and
  levels stopped with ``there is no file
  build/signoff/brx_carrier-compact/report.json``, because they read the
  partition's run, which had not finished. They were not run again.
* The partition (c20) gave ``SIGNOFF PASS brx_carrier-compact: 29
  passed; not applicable: frozen, rebuilt, levels, faults, record``, with
  bench 16 of 16, coverage, mutants, gatesim, drc, lvs and slack, and
  wrote its figures to ``runs/signoff.csv``.

Not done
--------

* drc, lvs, power, ir and levels of the top's sign-off, after the
  partition's run (see above), and the own hand-off checks of
  ``make signoff`` (flat timing, scan shift on the final databases, the
  four-state run, the standalone SDC, power at three corners, the stricter
  antenna deck). So the top is not signed off yet.

* The partition's crossing from the ``core_clk`` reset synchronizer into
  the write side's clears is listed as scheme ``other``, which sign-off
  takes on its reason and does not verify.
* FS3's SRAM lead fell from 0.441 to 0.383 ns, further below the plan's
  0.45 ns.
