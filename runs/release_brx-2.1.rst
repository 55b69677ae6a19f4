Release brx-2.1: beats captured during a reset (c21, t38)
=========================================================

The specification, section Resets, discards a carrier's beats during its
``rx_rst_nN`` and during core reset. The RTL of c20 and t37a did not meet
that with a slow carrier clock, and both levels were laid out again from
the mended RTL (c21, t38) rather than patched by ECO. brx-2.1 is released
from them. It carries the mends of c20 and t37a as well (run record
"Receive mends"), which brx-2.0 lacks, and keeps brx-2.0's outline, pins,
budgets, SDC and ``ID`` (``0x42525802``).

The fault
---------

The carrier FIFO's write clock is the inverted carrier clock, so a beat
captured on a rising edge of ``rx_clkN`` is written on the falling edge
that follows. Since c20 the write side leaves reset through the FIFO's
synchronizer on ``core_clk``: two core edges after ``rx_rst_nN`` rises (at
least 8.51 ns) and six after ``core_rst_n`` rises. A beat captured on a
rising edge before the release was therefore written whenever its falling
edge came after the write side's release: for a carrier reset with any
carrier clock below about 58.75 MHz at an even duty cycle, for a core
reset below about 11.7 MHz, and with the clock stopped high. A header
strobe in the last half period of a reset then opened a fragment, and the
beats that followed the release without the frame bit completed it, so the
fragment was stored, counted and sent. At 100 MHz the falling edge comes
5 ns after the capture, before the release, and the beat was lost as it
should be, which is all that the bench of c20 tried.

The mend (23fa047)
------------------

A flop in the partition, ``capture_armed``, runs on the rising edge of
``rx_clkN``, is cleared with the FIFO's write side and is set by the first
rising edge that finds the write side released. The FIFO writes only while
it is high. A beat captured while the write side is in reset finds it low
on its falling edge, however late that edge comes, and the beat on the
first rising edge after the release sets it and is stored. A carrier still
needs no clock edge after a release, and the first edge that the
specification gives (the fifth ``core_clk`` edge after ``rx_rst_nN`` and
the eighth after ``core_rst_n``) is unchanged. The flop's clear comes from
the FIFO's ``core_clk`` synchronizer, a crossing into ``rx_clkN`` that the
partition's functional SDC already bounds to 4 ns with every other clear
of the write side. The specification's crossing table and the partition's
crossing entry (scheme ``other``, from ``u_fifo_reset_sync.stage2``) name
it (00498a2). The carrier front's unit bench models the flop and passes.

The flop stands in ``brx_carrier`` rather than in the capture row, since
the flow's lane-spread report and the capture tree's balancing take every
flop of ``u_capture`` as a lane.

Tests
-----

``test=reset_domains`` ends with new cases (00498a2). Each drives a
carrier's pins directly and gives the model no fragment, so that any word
at egress or any count fails the run:

* a carrier reset on every carrier at 50 and at 25 MHz: four idle beats
  during the reset, a header strobe 0.9 ns before ``rx_rst_nN`` rises, the
  release 0.1 to 0.4 ns ahead of a ``core_clk`` edge, and the header's
  other beats and two payload words without the frame bit from the fifth
  core edge;
* a core reset of its minimum length with every carrier at 10 MHz: three
  idle beats, strobes 1, 2, 4 and 6 ns before ``core_rst_n`` rises on
  carriers 0 to 3, and the rest of each fragment from the eighth core edge.

After each case a fragment on each carrier must arrive, and every counter
must read as the model expects.

On the RTL before the mend (bd6bd84) with this bench, the run fails with 40
errors. Four fragments whose strobe was captured during a carrier reset
leave egress as words of no known fragment, and the run stops at its limit
of 40 errors in the 25 MHz cases, before the core reset case. A scratch
copy of the bench with the carrier reset cases left out, not kept in the
repository, then failed on the same RTL in the core reset case alone with
17 errors: the followers "never left egress", and each carrier reads
``FRAGMENTS`` 0, ``CRC_ERRORS`` 1 and ``CUT_SHORT`` 1, since each stored
strobe joined the follower's beats. On the mended RTL all twelve bench
runs pass.

The bench's build time (3b2230f)
--------------------------------

With the new cases, Verilator put the whole test sequence, one ``initial``
block, into one coroutine of 291,000 lines. Its build with ``-O1`` took
65 minutes, and sign-off's bench check of the partition stopped at its
time-out ("make had not finished after 60 minutes"). Each test now runs
in an ``initial`` block of its own that waits for the bring-up. The
largest coroutine is 64,000 lines and the build takes about three minutes
on 4 jobs. All twelve runs pass with the same cycle counts as before the
split (``workload`` 10,889 cycles, merge load 85.11%, release to egress 16
cycles, read to egress 10).

Layout
------

``make -j3 top-gds`` in a fresh clone at 3b2230f with ``build/`` empty, 4
threads for the partition and 8 for the top. The partition (c21) took 55
minutes to its views. The top (t38) took 18 minutes from its floorplan to
its tree, 59 to the routed database and 82 more through the first ECO,
the second and the clock ECO.

The antenna ECO stage then stopped: ``u_carrier3``'s ``dly_target[16]``
had 79.92 um of the top's Metal2 on the pin and no diode on it. The
router had joined the pin's new diode through Metal3, 3.4 um east of the
pin's vertical Metal2 run, which went 64.7 um north to the spine. The
stage now places a second diode where the island's vertical Metal2 run
crosses a row, with its input under the run, and routes the net again, in
up to two rounds (63897a3). In t38 one round was enough: the rerouted net
has 13.08 um of the top's Metal2 on that pin, under the 40 um that needs a
diode. The antenna ECO, the final stage and the GDS ran again at 63897a3
in the same ``build/``, in 18 minutes; no earlier stage ran again, since
their stamps match 63897a3's inputs.

On c21 the partition inputs whose Metal2 reaches a gate and no diode are
``dly_target[14]``, ``dly_target[16]``, ``dly_target[17]``,
``dly_target[19]``, ``reg_wdata[1]``, ``reg_wdata[15]``, ``rx_data[14]``
and ``tb_time[29]``, with 9.78 to 56.34 um of the partition's Metal2 (on
c20: four other pins, up to 22 um). The stage put 33 diodes at them over
the four copies; 12 of the 32 pins have under 40 um of the top's Metal2
and no diode on it.

============================== ===================== =====================
figure                         c20 / t37a            c21 / t38
============================== ===================== =====================
partition setup / hold         +0.685 / +0.097 ns    +0.912 / +0.056 ns
partition utilization          51.7%                 51.7%
partition cell area            410,535 um2           410,860 um2
top setup at global route      +0.027 ns             +0.075 ns
top setup / hold, flow's own   +0.072 / +0.100 ns    +0.128 / +0.091 ns
SRAM leads FS0 to FS3 (slow)   0.442 / 0.510 /       0.586 / 0.565 /
                               0.561 / 0.383 ns      0.406 / 0.453 ns
============================== ===================== =====================

The partition's figures are sign-off's, and the top's flow figures are the
antenna ECO's own report on extracted wires.

Sign-off
--------

Each level was first run with ``--record``, then with ``--release`` in a
run of its own, since the two flags do not go together. The top's record
came from a run limited to the checks that give the recorded figures
(``--only bench,size,placement,routing,power,slack,constrained,exceptions``),
so that its ``--release`` run compared against t38's own figures. Both
``--release`` runs read the partition's recorded run (same GDS and RTL)
for the top's levels, drc and lvs.

.. code-block:: text

    SIGNOFF PASS brx_carrier-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (3b2230f, --record)
    SIGNOFF PASS brx_carrier-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults           (d31b7c6, --release)
    SIGNOFF PARTIAL brx-compact (not signed off): 8 passed; not applicable: record                        (63897a3, --record --only)
    SIGNOFF PASS brx-compact: 31 passed; not applicable: frozen, rebuilt, faults                          (f87ef6e, --release)

The partition's full runs took 44 to 51 minutes on 4 cores, the top's
``--release`` run 23 minutes on 9 (its drc leaves out the kit's extra
rules for a release of over 10,000 cells, as sign-off notes).

============================== ===================== =====================
figure                         c20 / t37a            c21 / t38
============================== ===================== =====================
top setup / hold               +0.072 / +0.100 ns    +0.128 / +0.091 ns
top IR drop, VDD / VSS         0.098% / 0.091%       0.088% / 0.080%
partition IR drop, VDD / VSS   0.070%                0.074% / 0.076%
top power (typical, sign-off)  126.71 mW             126.83 mW
top cell area                  613,528 um2           609,520 um2
clock-pin slew (typical)       82 ps                 99 ps
mutants, partition / top       93% / 100%, 100% /    90% / 100%, 100% /
(all / control)                95%                   100%
bench cycles (``workload``)    10,889                10,889
============================== ===================== =====================

The partition's new survivor (the FIFO's reset synchronizer's first stage
stuck at 1) is described in the Verification document, section "Mutants
of the arming flop's RTL".

Own checks
----------

On c21's and t38's databases, with ``HANDOFF_FLOW`` empty and the
partition's sign-off read from its ``--release`` run
(``CARRIER_SIGNOFF=build/signoff/carrier_release``): ``make views
antenna-strict-top antenna-strict-fails scan-sim-top`` after the top's
GDS, ``make handoff sdc-check sdc-fails power x-check`` after both
``--release`` runs, and on c21 alone ``scan-sim-carrier-final`` and
``antenna-strict-carrier`` before the top was done.

================================= ==================================================
check                             result
================================= ==================================================
flat timing (``make handoff``)    func: setup +0.128 ns at slow, hold +0.086 ns at
                                  fast; shift passes at both corners; core_clk
                                  insertion 4.818 ns, skew 0.715 ns over the block
                                  and 0.475 ns in a partition (slow); rx_clk
                                  insertion 1.333 ns; lane spread 0.100 / 0.077 ns
                                  late / early at slow, 0.031 / 0.023 ns at fast;
                                  every failure case fails
TopMetal2 check, floorplan check  no TopMetal2 in either GDS; the partition meets
                                  its floorplan and scan targets (chains of 830,
                                  831, 830 and 831 flops)
scan shift, final databases       top chains 16 to 19 at 1225 each, and the
                                  partition's four; the bypassed copies fail
four-state run (``x-check``)      passes, fails without ``core_rst_n``
stricter antenna deck             passes on both levels with no gate flagged
standalone SDC check              all eight written files pass (18 checks each);
                                  every failure case fails
power, three corners              102.49 / 126.57 / 156.51 mW at slow / typical /
                                  fast, each partition copy at its own activity;
                                  the typical figure with four copies of sign-off's
                                  partition is sign-off's within 0.0002%
================================= ==================================================

Release
-------

``make release HANDOFF_FLOW= CARRIER_SIGNOFF=build/signoff/carrier_release``
at 8c5f00f gathered 35 files into ``build/compact/release/brx-2.1``, with
the partition's and the top's ``--release`` runs named in the MANIFEST
(``runs/release_brx-2.1.MANIFEST``) and every written SDC's check.

Not done
--------

* The second mutant draw (``--seed 2``) was not run on this RTL.
* The top's ``--release`` drc leaves out the kit's extra rules, as for
  every release of over 10,000 cells; the partition's run checks them.
* The partition's crossing from the ``core_clk`` reset synchronizer into
  the write side's clears and the arming flop is listed as scheme
  ``other``, which sign-off takes on its reason and does not verify.
* FS2's SRAM leads its capture row by 0.406 ns, below the plan's 0.45 ns.
