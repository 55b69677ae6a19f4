Design review
=============

The plan was reviewed twice by reviewers who had no part in it and got
only the requirements and the plan. Each finding below has a failing case
that was worked through by hand. The first round gave R1 to R12 and the
second S1 to S5. The table records the fix and the test or run that must
cover it. Where that test does not exist yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Staging as deep as the six-cycle credit loop. Carriers 2 and 3 hold
       33-word fragments at 1000, carrier 0 sends two-word fragments 1001
       to 1041 and carrier 1 one at 1035. The header of 1031 lands in the
       cycle of the choice, so 1035 leaves before 1031.
     - serious
     - Staging is eight words over a loop of at most six cycles. A due
       fragment follows the previous one's last word with no idle cycle.
     - bench run ``order``; pipeline model in ``make model``
   * - R2
     - All carriers at a delay of 300 and a guard of 16 give a target of
       316, but a 33-word fragment needs about 155 more cycles to be
       written, so shorter fragments of other carriers overtake it.
     - serious
     - ``dly_max`` adds the time of a 33-word fragment at the measured word
       period (``4 * WORD_PERIOD + WORD_PERIOD / 8``).
     - bench run ``target_rate`` at 100 MHz and 50 MHz
   * - R3
     - A corrupted timestamp that passes the CRC, 2^30 ahead or behind,
       wedges one carrier or raises the target of all four.
     - serious
     - Once ``dly_valid`` is set, a header more than ``SAMPLE_LIMIT`` from
       the window is dropped and gives no sample. A head fragment that would
       wait more than ``RELEASE_LIMIT`` is discarded.
     - bench run ``errors``
   * - R4
     - A carrier whose clock stops keeps a frozen ``dly_max`` that holds the
       target up while the live carriers drift, and every line overflows.
     - serious
     - The history and ``dly_valid`` are cleared by the carrier's reset and
       after ``SAMPLE_TIMEOUT`` ticks with no sample.
     - bench run ``target_live``
   * - R5
     - Registered ``scan_mode`` and ``scan_en`` at the partition boundary
       end up in chains and flip during shift. A registered core reset
       does not reach the partitions while ``core_clk`` is stopped.
     - serious
     - ``core_rst_n``, ``scan_mode`` and ``scan_en`` are exempt from the
       boundary rule. The partition's one-flop reset stage clears at once.
     - bench run ``reset_sweep`` (core reset with ``core_clk`` stopped);
       scan shift simulation of every chain on both levels
       (``make scan-sim``)
   * - R6
     - A 120 um spine gives fewer tracks than the 370 to 430 wires that
       pass just west of the middle.
     - serious
     - The spine is sized from its wire count at no more than half of the
       Metal3 and Metal5 tracks.
     - trial global route of the placed top, run t3 (0.0% overflow); the
       committed flow does not route the top yet
   * - R7
     - The middle section could not hold FS0 beside FS1, nor four stacked
       SRAMs with routable halos under the spine.
     - serious
     - The middle section is widened and the frame store arranged around a
       central band. S3 changed the arrangement again.
     - top floorplan and placement, runs t1 to t3
   * - R8
     - A target that reaches P0 a cycle later than P1 releases carrier 1
       first on a drop of the target, against the tie rule.
     - minor
     - ``dly_target`` travels with ``tb_time`` in registers of equal depth.
     - bench run ``order``
   * - R9
     - Samples from 0xFFFFFFFE to 0x00000003 give a plain maximum of
       0xFFFFFFFE.
     - minor
     - Maximum and minimum are taken relative to the newest sample.
     - bench run ``target_live`` (samples across zero)
   * - R10
     - A core reset 15 ns after the core side raised its acknowledge clears
       the read data that the ``cfg_clk`` side is about to take.
     - minor
     - The core side's read-data register has no reset.
     - bench run ``reset_sweep`` (core reset in each cycle of a read)
   * - R11
     - The latency count of the plan was off by one.
     - minor
     - The count is 10 cycles, and the partition-to-merge path has no spine
       register.
     - bench run ``workload`` (``release_to_egress_cycles``)
   * - R12
     - A 33-word fragment that arrives with 1,000 words held is dropped
       whole, so the line does not cover 1024 words.
     - minor
     - The span is (1024 - 33) words, 39.6 us at full rate, less the guard.
     - bench run ``overflow``
   * - S1
     - The first header after ``dly_valid`` clears is not checked. A
       timestamp 1e9 low raises the target of all carriers, and one 1e9
       high waits 8.5 s at the head of its line.
     - serious
     - ``dly_valid`` is set only after ``ACQUIRE_COUNT`` agreeing samples.
       The release register discards a fragment whose wait is beyond
       ``RELEASE_LIMIT``.
     - bench run ``errors``
   * - S2
     - After a quiet period longer than the timeout, the target follows
       carrier 0 alone, and a later-delayed fragment of carrier 3 leaves
       after carrier 0's next one (F1, F3, F2).
     - serious
     - While some enabled carriers lack ``dly_valid``, the target is at
       least the smallest valid ``dly_max`` plus ``HOLD_SPAN``. With none
       valid it holds, and ``dly_target_valid`` (a new partition port)
       stops releases until a target exists.
     - bench run ``target_live`` (quiet period)
   * - S3
     - FS0 and FS1 at the north edge block the spine's turn into the
       merge band, leaving about 130 um for 775 wires.
     - serious
     - The four frame-store SRAMs stand on end from the south edge of the
       middle section with pins toward the band, so the spine passes above
       them along the whole strip.
     - top placement and trial global route, runs t1 to t3
   * - S4
     - An 8,192-cycle sample limit is wider than the line. One accepted
       sample 6,000 cycles low raises the target beyond what every line
       holds.
     - serious
     - ``SAMPLE_LIMIT`` is a register with a reset value of 64 cycles,
       and the release register discards waits beyond ``RELEASE_LIMIT``.
     - bench run ``errors``
   * - S5
     - A dropped fragment joins two packets into one that egress presents
       as good.
     - serious
     - Headers carry ``sop`` and a fragment index. Egress ends an open
       packet with an abort word on a gap and discards up to the next
       packet start.
     - bench run ``gap``

Review of layout revision 2
---------------------------

The change request for layout revision 2 (the flag ``EGRESS_HELD`` and the
new ``ID``) and the specification that carries it were reviewed by
someone who got only those two documents. Cycles are numbered so that
cycle n begins at core clock edge n. The last column describes the bench
case that must cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The interface document said that software tells the revisions
       apart by ``ID`` or by ``0x010``. A core reset ends in cycle 0, no
       carrier sends, and a read of ``0x010`` with its access cycle at 40
       returns 0 on layout revision 2, as it does on layout revision 1. A
       driver that goes by ``0x010`` takes the new receiver for the old
       one.
     - minor
     - Only the low byte of ``ID`` tells the revisions apart, and software
       reads it before it relies on ``EGRESS_HELD``. The interface document
       now says that a read of ``0x010`` can not.
     - bench run ``registers``: reads of ``ID`` and ``0x010`` after reset
       on each layout revision
   * - E2
     - The access cycle can not be found from the ports. The request is
       seen through a synchronizer whose depth is not given. With
       ``cfg_req`` first sampled high at edge 100 and two flops, the access
       cycle is 102 and a hold-off in cycle 102 alone is not seen by the
       read. With one flop more the access cycle is 103 and the read
       returns 1. After a core reset, the interface document has a waiting
       request accepted in cycle 0 (access cycle 1), but the reset also
       clears the core side of the handshake, and a cleared two-flop
       synchronizer gives access cycle 3.
     - minor
     - The section "Register port" of the specification now gives the
       synchronizer as two flip-flops on ``core_clk`` that a core reset
       clears. With ``cfg_req`` first sampled high at edge 100, the access
       cycle is 102.
     - bench run ``registers``: a clearing write and a read of
       ``EGRESS_HELD`` with the hold-off 2 cycles before to 1 cycle after
       the access cycle
   * - E3
     - A read of ``EGRESS_HELD`` has its access cycle at 100 with the flag
       clear. The switch holds egress off in cycles 101 and 102, and a core
       reset starts in cycle 110 after the ``cfg_clk`` side has seen the
       acknowledge. The read completes with the held data, 0, but the
       interface document said that it returns the flag as it stood
       before the reset, which was 1.
     - minor
     - The held data is the flag as it stood at the start of the read's
       access cycle.
     - bench run ``registers``: a read of ``EGRESS_HELD`` acknowledged
       before a core reset, with the first hold-off 2 cycles before and 1
       cycle after its access cycle, returns 1 and 0
   * - E4
     - The section "Test" gives four top chains of similar length but not
       whether the flag's flop, taken from a spare cell, is in one of
       them. If it is, a top chain of layout revision 2 is one cell longer
       and the patterns of layout revision 1 are one bit out from that
       cell on. If it is not, the flop is not tested by scan and the
       chains are those of layout revision 1.
     - minor
     - The section "Layout revisions" of the specification now says that
       the flop is stitched into top chain 16 ahead of ``TARGET_MANUAL``
       bit 0, so that this chain is one cell longer than in layout
       revision 1 and its shift patterns change.
     - ``make scan-sim`` on the revision's database (chain 16 shifts 1226
       cells)
   * - E5
     - ``ID`` was given as 2 "from brx-1.2 on". The change request names
       no release, and a later layout revision would read 3 while the text
       says 2, since the low byte is the layout revision.
     - editorial
     - ``ID`` is 1 in layout revision 1 (brx-1.0 and brx-1.1) and 2 in
       layout revision 2. The section "Layout revisions" names no new
       release.
     - bench run ``registers``: ``ID`` reads ``0x42525802``
   * - E6
     - A write to ``EGRESS_HELD`` has its access cycle at 200. Egress is
       idle, with ``egr_valid`` and ``egr_ready`` low, from 200 to 299 and
       offers one word in cycle 300 that the switch takes in that cycle.
       A read with its access cycle at 320 must return 0, but the rule said
       only when the flag reads 1.
     - editorial
     - The rule ends "and 0 otherwise".
     - bench run ``registers``: ``EGRESS_HELD`` reads 0 after
       ``egr_ready`` low with no word offered and after a packet sent
       with ``egr_ready`` high
   * - E7
     - A write clears the flag in cycle 100. Carrier 2 is held in reset
       from cycle 120 to 400 while words of the other carriers leave the
       frame store, and the switch holds egress off in cycle 150. A read
       in cycle 410 returns 1, but "a carrier reset leaves the flag as it
       was" reads as 0.
     - editorial
     - A carrier or register port reset does not clear the flag, and a
       hold-off during it sets the flag as usual.
     - bench run ``registers``: the flag reads 1 after a carrier reset
       and a register port reset, and a hold-off while carrier 2 is in
       reset sets it
   * - E8
     - The section "Egress" of the specification said that the flag shows
       hold-offs since software last cleared it. After a core reset with
       no write, it shows the hold-offs since the end of the reset, which
       that sentence leaves out.
     - editorial
     - The flag shows hold-offs since it was last cleared by a write or a
       core reset.
     - bench run ``reset_domains``: after a core reset and traffic under
       a random ``egr_ready``, with no write, the flag reads 1

Review of the compact outline
-----------------------------

The compact derivative brx-2.0 changes the floorplan alone, so its
physical plan (Physical design, section Compact outline (brx-2.0)) was
reviewed by someone who got only the requirements and that plan. D1 to D4
were found on the plan before the layout work and C1 to C10 by that
review. The compact partition was first built as run c18 and the compact
top as run t34, and the last column names the run or check that covers
each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At 52% the partition's cells with a 240 um column need 245 rows, so
       the partition is 933.66 um high, not 932, and the top 6,142.56 x
       1,228.50 um (7,546,135 um2). One more partition row adds about
       46,000 um2 at the top, so an area goal near the planned outline
       would be missed by a few percent of cell growth.
     - serious
     - The plan states the derived figures and stops at a 240 um column,
       and the top's own goal is 7,600,000 um2, one row above the plan.
     - the floorplan reports of c18 (1,038.72 x 933.66 um, 51.8%) and
       t34 (6,142.56 x 1,228.50 um), and ``die_area_um2`` under each
       compact configuration's goal in sign-off
   * - D2
     - The register port's core-side box, 160 um square and 20 um above
       FS0, ends about 30 um above the partitions' north edge, where the
       spine's west buses turn down into the band.
     - minor
     - The box keeps its area at 125 um high (205 x 125 um in t34),
       which ends 4.2 um below that edge.
     - t34's global route: no overflow on any layer, and 616 nets over
       the middle section's west edge on Metal3 and Metal5 (53% of their
       tracks), against 626 (53%) in t33 (``make top-spine``)
   * - D3
     - West of the middle the trunk shortens by about 500 um and east of
       it the run grows by about 220 um, and P0 moves west, nearer the
       clock pins, against 0.079 ns of spare block skew in t32.
     - minor
     - P0 and P3 stay at the ends of the trunk's two branches and need no
       pad. P1 and P2 are padded, as in t32, and the top's registers aim
       at the compact partition's own insertion.
     - t34's clock report (partition pins 2.848 to 2.885 ns at the tree
       stage, P0 and P3 unpadded) and flat timing (insertion at each
       partition pin, block skew)
   * - D4
     - brx-2.0 and brx-1.2 both read ``ID`` 0x42525802 although their
       layouts differ.
     - minor
     - The ``ID`` stays, since the ports and registers are brx-1.2's. The
       specification says that its low byte counts revisions of the
       register map, and the interface document and the integration notes
       say that software can not tell brx-2.0 from brx-1.2 by it.
     - the bench run ``registers`` on ``brx-compact``'s netlists in
       sign-off (``ID`` reads 0x42525802)
   * - C1
     - The partition's core needs 244.53 rows and gets 245, so about
       960 um2 (0.3%) more partition cells would add a row and pass the
       specification's 970,000 um2.
     - serious
     - The partition's netlist is the one synthesized for brx-1.1 from
       unchanged RTL and settings (15,001 cells at synthesis), so its cell
       area does not grow. A change to the partition's RTL or synthesis
       must be judged against this margin first.
     - ``die_area_um2`` in the partition's sign-off (969,811 um2 in c18)
   * - C2
     - FS3's read path closed at +0.075 ns in t32, after a repair round,
       and a capture row in the wider band lies about 50 um further from
       FS3. The clock ECO's floor takes lead from FS0 to FS2.
     - serious
     - Read the frame-store read paths and the SRAM leads at global
       route first, before any detailed route.
     - t34's global route: setup +0.153 ns at slow, SRAM leads 0.443 to
       0.498 ns; the clock ECO report and sign-off's setup on the final
       database (t36: setup +0.083 ns, on the register port's write data;
       SRAM leads 0.463, 0.523, 0.545 and 0.441 ns with the capture-row
       pads)
   * - C3
     - The partition's logic band loses 57 um of height while its cells
       stay tied to the SRAM pin edges, so its density rises by about
       11%.
     - serious
     - Measure the partition's routing before the top is built on it.
     - c18: detailed route with no violation, setup +1.135 ns and hold
       +0.177 ns in the flow's own report at slow; sign-off's routing
       and drc checks
   * - C4
     - The plan leaves the box between 125 and 128 um high, and
       ``global_place.tcl`` still built a square.
     - minor
     - ``global_place.tcl`` takes the box's height from the settings
       (125 um for the compact layout) and keeps its area.
     - t34's global place log (205 x 125 um at 2,278.9, 838.5 um) and
       global route (D2)
   * - C5
     - The plan's 2.9 um of entry region per 1,000 um2 of top cells uses
       brx-1.1's band height. With the compact band it is 2.46 um, so the
       entry region reaches its 40 um column at about 44,000 um2 (10.7%)
       of growth.
     - minor
     - The plan's figure is corrected. The floorplan stage warns when the
       entry region would fall under its column.
     - t34's floorplan report (top cells 412,264 um2, entry region
       151.20 um, no warning)
   * - C6
     - The top aims its registers at a partition insertion of 1.64 ns,
       which the compact partition's rebuilt tree need not keep.
     - minor
     - The compact layout's setting takes the routed partition's mean,
       0.095 ns later than brx-1.1's (1.670 against 1.575 ns).
     - c18's clock report, and the block skew in flat timing
   * - C7
     - The outer partitions' words travel up to 140 um further, about
       0.065 ns, and the plan gives no slack against the top's 6.5 ns share.
     - minor
     - None beyond the flow's repair.
     - flat timing of P0's and P3's word and credit paths (``make
       handoff``)
   * - C8
     - The partition's straps go from 13 to 14 a net, and the top's
       straps cross the frame-store supply pins at new places.
     - minor
     - None; the grid's rules are brx-1.1's.
     - sign-off's grid, ir and drc checks at both levels
   * - C9
     - The tap table counts 4,851 top registers and the chains hold
       4,803, so some registers are on no chain.
     - minor
     - Those are spare flops, which are tied off and left out of the
       chains. e5 has 52, and layout revision 2 stitched one of them into
       chain 16, so 4,900 of its 4,951 scan flops are on chains and the
       51 others are spares. The clock report's count also holds the
       lockup latch.
     - ``make scan-sim`` on the final databases (every chain shifts, and
       the chain lengths are within 10%)
   * - C10
     - The trial floorplan is not a recorded run, the area goals are not
       in the requirements, and 52% is the plan's count while sign-off
       reads a higher utilization.
     - minor
     - The compact figures name c18 and t34. The partition's ceiling is
       the specification's locked limit, and the top's goal is the
       derivative's own, in its sign-off configuration. The plan counts
       standard cells over the core less the SRAMs and halos at the
       floorplan, before scan, repair and the tree add cells.
     - the floorplan check of ``make check`` and ``make handoff``

Review of the receive mends
---------------------------

The mends of the first fragment after a reset and of the hold floor change
the specification's sections Resets, Reset timing and Release target.
Those sections were reviewed by someone who got only the requirements,
the specification and the interface document. M1 to M7 are that review's
findings, worked against the changed text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - The release from the FIFO's ``core_clk`` synchronizer into the write
       side's clears (``rx_clkN``) is a crossing that the crossing table
       leaves out, and nothing bounds it, so the stated first edge can not
       be checked.
     - serious
     - Listed in the crossing table. The partition's functional SDC bounds
       every ``core_clk`` path into an ``rx_clk`` clear to 4 ns, and the
       partition's sign-off lists the crossing with its reason.
     - sign-off's timing and crossings checks on c20
   * - M2
     - "Earlier beats are discarded" is false: with the release just ahead
       of a core edge, the write side is free about two core cycles after
       ``rx_rst_nN`` rises, and beats from then on are stored.
     - minor
     - The text says that a beat between the release and the stated edge
       may be stored or lost.
     - none needed; the bench sends on the stated edge
   * - M3
     - If ``rx_rst_nN`` cleared the capture flops, a release that meets a
       capture edge could store a beat with some bits cleared, and one such
       mix passes the header CRC.
     - minor
     - The capture flops have no reset. The Resets table named them among
       what a carrier reset clears, and no longer does.
     - none needed
   * - M4
     - A carrier reset's minimum asks for 4 ``rx_clkN`` cycles, which a
       demodulator with its clock stopped does not give.
     - minor
     - None. The minimum is kept as it was, although the FIFO no longer
       needs carrier edges in reset. Listed in the open items.
     - the bench's carrier resets give 4 to 6 beats
   * - M5
     - A carrier at 50 MHz returning with a header delay exactly
       ``HOLD_SPAN`` beyond the fastest carrier's is released late, since
       its 33-word fragment takes about 300 cycles against the fastest
       carrier's allowance of 156.
     - serious
     - The rule is stated in ``dly_max``, which holds each carrier's own
       allowance: a carrier whose ``dly_max`` is up to ``HOLD_SPAN`` above
       the smallest valid one stays in order.
     - the bench's case of a carrier returning ``HOLD_SPAN`` and
       ``HOLD_SPAN - 1`` behind (``target_live``)
   * - M6
     - A carrier that returns 4,000 cycles ahead gets a floor near 8,268,
       so its short fragments wait past ``RELEASE_LIMIT`` (8,192) and are
       dropped at the head until it acquires.
     - minor
     - None in this change. The settings are the user's, and the open
       items list the missing limit.
     - none
   * - M7
     - "The larger of" the two bounds is not said to be a wrapped compare,
       and near the wrap an unsigned compare picks the wrong one.
     - minor
     - The text says the later under wrap, as a signed 32-bit difference,
       which the time base computes.
     - the time base's equivalence check (``make equiv-time-base``)
