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

Antenna ECO (t37a)
------------------

The own checks on t37 found the stricter antenna deck failing on the top's
GDS, while the partition's own GDS passed with no gate flagged:

.. code-block:: text

    FAIL: gate at (1063.885, 953.36) in brx, ratio 351.8 on Metal2
    FAIL: gate at (2047.405, 953.36) in brx, ratio 300.9 on Metal2
    antenna_strict: brx FAIL, 4 of 4 gates over 220

Both gates are hold buffers inside the partition right under an input pin
(``hold9386`` on ``tb_time[18]`` in ``u_carrier0``, ``hold9317`` on
``reg_wdata[21]`` in ``u_carrier1``), taking their input on the pin's own
Metal2. The router had joined the pin diode of each to the net through
Metal3, so at the Metal2 level the gate saw the top's Metal2 alone: 174.7
and 147.5 um of it straight up from the pin towards the spine. In the
partition's routed database four inputs are built like this
(``reg_wdata[21]``, ``reg_wdata[22]``, ``tb_time[18]``, ``tb_time[29]``);
on the other copies the top's Metal2 there happened to be short enough.

The fix is a stage of the top between the clock ECO and the final stage
(``flow/top/eco_antenna.tcl``, ``38b0634``). It reads the partition's
database for such pins, fixes a diode in the free site nearest each of them
on every copy, routes those nets again, and then runs the first ECO's
rounds while a miss stays. The first attempt ended with two rerouted
partition-input nets at 0.31 and 0.32 pF, over the limit of 0.30 pF; the
stage now splits them as the first ECO does. It fails where a pin with
40 um or more of the top's Metal2 has no diode on that Metal2.

===================================== ===================== =====================
figure                                t37                   t37a
===================================== ===================== =====================
stricter deck, top                    4 gates over 220      none flagged
diodes at partition input pins        0                     15 on their pin's
                                                            Metal2, one pin with
                                                            11 um needs none
setup / hold, flow's own              +0.016 / +0.059 ns    +0.072 / +0.100 ns
ECO rounds after the diodes                                 2, no misses left
===================================== ===================== =====================

Sign-off
--------

A first sign-off of both levels at 10a9a0d, started together, left the
top's drc, lvs, power, ir and levels unrun, because they read the
partition's run, which had not yet finished. Its other 25 checks passed
on t37.

The final runs were made at 38b0634 (the antenna ECO stage) with the
testbench of 8171386, which adds the case of a header strobe captured just
before a carrier reset ends:

.. code-block:: text

    SIGNOFF PASS brx_carrier-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brx_carrier-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    SIGNOFF PASS brx-compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's recorded run wrote the same figures as before. The top's
wrote t37a's, and its drc took 6,300 s. No ``--release`` run of the top was
made, so the mended RTL is not released.

============================== ===================== =====================
figure                         c19 / t36 (brx-2.0)   c20 / t37a
============================== ===================== =====================
top setup / hold               +0.083 / +0.049 ns    +0.072 / +0.100 ns
top IR drop, VDD / VSS         0.095%                0.098% / 0.091%
top power (typical, sign-off)  128.07 mW             126.71 mW
top cell area                  614,477 um2           613,528 um2
mutants, partition / top       97% / 100%, 100% /    93% / 100%, 100% /
(all / control)                95%                   95%
bench cycles (``workload``)    10,896                10,889
============================== ===================== =====================

Own checks of ``make signoff`` on c20's and t37a's databases (``make views
scan-sim antenna-strict handoff sdc-check sdc-fails power`` with
``HANDOFF_FLOW`` empty, after both sign-offs):

================================= ==================================================
check                             result
================================= ==================================================
flat timing (``make handoff``)    func: setup +0.072 ns at slow, hold +0.098 ns at
                                  fast; shift passes at both corners; core_clk
                                  skew 0.685 ns over the block and 0.438 ns in a
                                  partition (slow); every failure case fails
TopMetal2 check, floorplan check  no TopMetal2 in either GDS; the partition meets
                                  its floorplan and scan targets
scan shift, final databases       partition chains 830, 830, 830 and 831 cells; top
                                  chains 16 to 19 at 1225 each; the bypassed copies
                                  fail
four-state run (``x-check``)      passes, fails without ``core_rst_n``
stricter antenna deck             passes on both levels with no gate flagged (t37:
                                  four gate shapes at 300.9 and 351.8)
standalone SDC check              all eight written files pass (18 checks each);
                                  every failure case fails
power, three corners              102.34 / 126.43 / 156.37 mW at slow / typical /
                                  fast, each partition copy at its own activity;
                                  the typical figure with four copies of sign-off's
                                  partition is sign-off's within 0.0001%
================================= ==================================================

Not done
--------

* No ``--release`` run of the top and no package. The top's drc alone
  takes about 105 minutes.
* The partition's crossing from the ``core_clk`` reset synchronizer into
  the write side's clears is listed as scheme ``other``, which sign-off
  takes on its reason and does not verify.
* FS3's SRAM lead fell from 0.441 to 0.383 ns, further below the plan's
  0.45 ns.
* A beat captured while ``rx_rst_nN`` is low can still be stored when the
  carrier clock is slower than about 58.75 MHz or stops high (see the
  open items).
