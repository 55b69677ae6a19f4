Verification
============

The receiver is checked by one self-checking testbench, ``brx_tb``
(``tb/brx_tb.sv``), which drives ``brx`` only through its ports. We wrote
it from the specification and the interface document, without looking at
the RTL. Beside it, the reference model ``brx_ref_model``
(``tb/brx_ref_model.sv``) predicts every word that egress must send and the
value of every counter. A run is chosen with ``+test=NAME``, and with
``+seed=N`` where it draws random numbers. Sign-off appends
``+period_ns=`` for the core clock. A run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the number of errors, and every error line starts with
``ERROR``. ``make bench`` builds the bench with Verilator under
``build/bench/`` and runs every run. The variable ``BENCH_RUNS`` in
``tb/bench.mk`` lists the runs in the form that the sign-off configuration
uses.

Testbench
---------

Clocks
    ``core_clk`` takes its period from ``+period_ns``. Each ``rx_clkN``
    runs at 10 ns and can be set per carrier (20 ns for 50 MHz, or a small
    offset), and stopped. ``cfg_clk`` runs at 20 ns.

Carriers
    The carrier port has no valid signal, so we read the specification as
    saying that every rising edge of ``rx_clk`` carries one beat. A carrier
    with nothing to send therefore stops its clock, and idle cycles between
    beats are gaps in the clock. At the start of a reset that clears the
    carrier's gearbox the clock gives four to six idle beats (``rx_frame``
    low), which the reset discards, because the reset's minimum length
    counts ``rx_clk`` cycles. From the end of that minimum length the clock
    stays stopped until the carrier's next fragment: a fragment on its way
    in when a core reset starts stops there, and a carrier reset stops it
    at once. The first edge of a fragment after a release comes no earlier
    than the specification allows, the eighth ``core_clk`` rising edge
    after ``core_rst_n`` rises and the fifth after ``rx_rst_nN`` rises, and
    0.1 ns after that edge unless a case sets another phase in that cycle.
    Data and frame change 2.0 ns to 3.8 ns (one value per carrier) after
    the edge that precedes their capture edge. The driver adds the faults
    that a test asks for: a flipped header bit after the CRC, a fragment
    cut short by the next strobe, extra beats after a fragment, and a
    timestamp offset with a good CRC.

Far end
    Timestamps come from a far-end time base that can run at a rate offset
    from the core clock. The far end sends a fragment on a carrier at a
    far-end cycle and it reaches the port the carrier's delay later. A
    carrier never sends two fragments at once, so a fragment's sample is
    its carrier's delay plus the port's own latency. Packets are numbered
    so that timestamp order is packet order.

Egress monitor
    ``egr_ready`` follows a pattern: always high, random, held low, or high
    for one chosen cycle. The monitor checks that the outputs hold while a
    word waits, that ``egr_valid`` is low during core reset and within
    1 ns of ``core_rst_n`` falling, and hands every word to the
    scoreboard.

Register master
    A four-phase master on ``cfg_clk``. A monitor checks that ``cfg_ack``
    never rises without a request, never falls while the request is high,
    is low during ``cfg_rst_n``, and does not rise for a core-side register
    while the core is in reset. Five ``cfg_clk`` cycles after the reset
    starts are allowed for an acknowledge that the core had already
    raised. ``cfg_rdata`` must hold while ``cfg_ack`` is high on a read.

Access cycle
    The master works out the access cycle of each request from the ports,
    as the register port section of the specification describes it. The
    ``cfg_clk`` side passes the request on at the first ``cfg_clk`` edge
    after ``cfg_req`` rises, the two-flop synchronizer samples it at the
    next two core edges, and the core side takes it in the cycle after
    that. The access cycle is the one that follows. The cycle counts as
    known only while both clocks run, at least eight cycles after the
    core's reset, and with the ``cfg_clk`` edge more than 0.1 ns from a
    core edge. Otherwise it is known only to lie between that count and the
    acknowledge.

Time
    The release rule is evaluated with ``tb_time`` taken as the number of
    ``core_clk`` rising edges since ``core_rst_n`` was first sampled high,
    as the latency limit is stated. The design's own time base may lag it
    by its reset pipeline.

Watchdog
    Each test has a limit of simulated time. Past it the run ends with
    ``BENCH FAIL``.

Reference model
---------------

A fragment is registered with the model when its first beat is driven,
together with its fate: delivered, dropped at the header check (CRC, cut
short, outlier), read through at the head (release limit), dropped by a
carrier reset, lost in a core reset, or possibly dropped (a full delay line,
or a reset that meets it on its way in). The model keeps the fragments that
can reach the merge in merge order: timestamp order under wrap (signed
32-bit difference), ties to the lower carrier. When egress sends a word,
the model takes the next fragment in that order and applies the egress
rule to it:

* a fragment in sequence sends its payload, with ``egr_keep`` all ones
  except on the last word of a packet, where it has ``last_bytes + 1``
  bits set;
* a gap in an open packet sends the abort word (``egr_last`` high,
  ``egr_keep`` and ``egr_data`` zero) and counts ``ABORTED``;
* after a gap, fragments are discarded and counted in ``DISCARDED`` until
  one has ``sop`` and index 0.

Payload words carry the fragment number and word index in bytes 3 to 0, so
a word that is out of place is named in the error. A fragment that may be
lost is judged by the next word: it survived if that word is its own first
word. Only single-fragment packets are sent where a loss cannot be
predicted, and the model reports an expectation it cannot resolve as a
bench error. Counters are held as ranges, so an uncertain outcome widens
only the counter that it touches.

The model also holds the release rule (``tb_time - timestamp -
dly_target`` not negative, the release limit) and the automatic target rule
(wrapped maximum plus ``GUARD``, the floor of the wrapped minimum plus
``HOLD_SPAN`` plus ``GUARD`` when some enabled carriers have no
``dly_valid``, and the held value when none has). The
bench checks ``TARGET`` against the rule on snapshots of ``DLY_MAX`` and
``CARRIER_STATE`` that did not change between two reads. Where every
sample drifts with the far end's rate offset, a snapshot can straddle a
sample tick, and it is then judged within 8 cycles. A carrier whose frozen
delay held the target would miss by hundreds of cycles.

For ``EGRESS_HELD`` the model watches ``egr_valid`` and ``egr_ready`` in
every core cycle and keeps the first hold-off since the flag was last
cleared, by the access cycle of a write or by a core reset. A read is
judged against the flag at the start of its access cycle. Where the access
cycle is known only to a range, either value that the range allows passes,
and every case that needs one outcome names it.

``rtl/`` holds layout revision 2, so the bench expects ``ID`` to read
``0x42525802`` and checks ``EGRESS_HELD`` (``BRX_LAYOUT_REV2``, which the
bench defines itself). With ``BRX_LAYOUT_REV1`` defined it expects
revision 1's map instead: ``0x42525801``, and 0 at ``0x010``, which also
ignores a write.

Runs
----

Every run starts from a reset with ``core_clk`` and ``cfg_clk`` running
and each carrier clock giving its idle beats, and every run ends by
waiting for all fragments that egress owes and comparing all 42 counters
with the model, and on layout revision 2 ``EGRESS_HELD`` as well. The
scoreboard checks every egress word in every run.

=============================== ======================================================== ==============
run                             what it checks                                           review cases
=============================== ======================================================== ==============
``test=workload``               Latency of a fragment released with no contention        R11
                                (``FIGURE release_to_egress_cycles``, at most 18, and
                                ``FIGURE read_to_egress_cycles``, at most 10). Four
                                carriers at 100 MHz sending two-word fragments back to
                                back under the automatic target, egress always ready:
                                ``FIGURE merge_load_pct`` over 1,800 payload words, at
                                least 85. ``LATE``, ``LINE_FULL`` and ``MERGE_STALLS``
                                stay zero.
``test=errors``                 CRC errors on four header bits, fragments cut short      R3
                                inside a word and at a word edge, one to five extra
                                beats, timestamps 2^30 ahead and behind with a good CRC,
                                a sample 6,000 cycles low while the window is held, and
                                a timestamp 2^30 ahead as the first header after a
                                carrier's history timed out (read through,
                                ``HEAD_DROPS``). Each costs exactly its own fragment.
                                A ``core_clk`` stall of 30 beats fills a carrier's
                                FIFO inside a 17-word fragment, and the strobe of the
                                fragment right behind it cuts that one short, on each
                                carrier in turn. Then the
                                FIFO fills again and carrier 0's clock stops until the
                                next fragment, which loses its header to the stale full
                                flag and must vanish whole, while the cut fragment is
                                closed by the header after it. Last, four rounds with
                                ``core_clk`` stopped over an empty FIFO, in which each
                                carrier writes exactly eight beats and then the strobe
                                of the next fragment (see below).
``test=overflow``               Frame store full under egress backpressure (``FS_LEVEL`` R12
                                2048, ``MERGE_STALLS``), then the backlog in order.
                                Carrier 1 runs 4,468 cycles behind carrier 0 so that
                                carrier 0's 33-word fragments wait 4,640 cycles (39.5
                                us, the line's span): no drop. A guard of 346 pushes the
                                wait past the span: whole fragments drop and
                                ``LINE_FULL`` counts them. Every line filled to 20 free
                                words: a 21-word fragment drops, a three-word one whose
                                payload words carry 31 in the length bits passes, and a
                                17-word one fills the line exactly.
``test=order``                  Packets of one to four fragments across carriers while   R1, R8, R9
                                the timestamp wraps through zero. The staging-depth case
                                exactly (33-word fragments at 1000 on carriers 2 and 3,
                                carrier 0 at 1001 to 1041, carrier 1 at 1035). Equal
                                timestamps on all four carriers. The target dropped
                                while equal timestamps wait on every carrier. Each
                                counterexample of the pipeline model, lined up cycle
                                for cycle, with and without frame-store stalls. A
                                cyclic order (B, B+2^31, B+2^30 on carriers 0 to 2):
                                carrier 0 first and ``CYCLIC`` counts one.
``test=target_rate``            33-word fragments on carrier 3 and two-word fragments    R2
                                elsewhere, equal timestamps in every group, at 100 MHz
                                and with carrier 3 at 50 MHz, then carriers 0 and 2 at
                                50 MHz as well. ``WORD_PERIOD`` (37 to 38, 74 to 76),
                                the 33-word allowance in ``DLY_MAX``, no new ``LATE``.
                                Then the tracker cases below: a new
                                ``SAMPLE_INTERVAL`` in mid-interval, a ramp of samples,
                                an acquisition restarted by a disagreeing sample,
                                acquisition on six samples and on one, word periods
                                with a pause of 1,100 and 66,000 cycles, a bad CRC
                                behind a short fragment, the target held through a scan
                                and an acquisition behind a running scan.
``test=target_live``            Far end 1/64 fast, so samples fall 4 per tick and cross  R4, R9
                                zero: ``DLY_MAX``, ``WINDOW_MIN`` and ``RATE`` of every
                                carrier over a full window. Carrier 2's clock stops
                                inside a fragment: it times out and the target follows
                                the live carriers and their drift; a carrier reset drops
                                the partial fragment and carrier 2 joins again. Quiet
                                period: all carriers stop two ticks apart, the held
                                target is the hold span above the last carrier, then F1,
                                F2 (3,525 cycles later in delay) and F3 leave in that
                                order. Then a ``SAMPLE_INTERVAL`` of 16, the smallest
                                allowed, with a header at least every second tick: no
                                carrier times out. Last, the hold floor: carriers 0 (F)
                                and 1 (R) enabled alone, ``GUARD`` 16, R never
                                acquiring (``ACQUIRE_COUNT`` 1000), F acquiring on four
                                one-word fragments with a delay of 200. ``TARGET``
                                must be F's ``DLY_MAX`` plus ``HOLD_SPAN`` plus
                                ``GUARD``. Then 40 pairs 400 cycles apart at 100 MHz: X
                                on R with 32 payload words, stamped ts, first beat
                                ``HOLD_SPAN`` cycles later than F's delay, and Y on F
                                with one word, stamped ts + 1 + (k mod 12). X must
                                leave before Y, and ``LATE`` stays 0. ``HOLD_SPAN`` is
                                1000, then 999. This case fails on the time base whose
                                floor had no ``GUARD`` (before ``f3b4201``).
``test=gap``                    A2 lost after A1 (abort word, then B1), a lost middle    (egress rule)
                                fragment, a cut-short fragment inside a packet, a lost
                                first fragment (discards with no abort), a lost last
                                fragment, and 60 random packets with random losses.
``test=registers``              Reset value of every register, read and write of every   (registers)
                                setting, read-only and unused addresses, ``STATE`` while
                                a fragment waits for a target, counters counted and
                                cleared, a clearing write to ``PACKETS`` swept over 30
                                cycles against one packet completing, ``STATUS`` during
                                core and carrier resets. Past 8,192 events (see below).
                                Head drops under a
                                ``RELEASE_LIMIT`` of 100 and ``LATE`` under a target
                                of zero, counted exactly before and after the clearing
                                writes. A core reset under
                                ``scan_mode`` clears no setting and does not restart
                                ``TIME``, and a fragment right after a carrier reset
                                under ``scan_mode`` passes whole. On layout revision 2   E1, E2, E3,
                                the ``EGRESS_HELD`` cases below.                         E5, E6, E7
``test=reset_domains``          Each carrier reset alone in the middle of a fragment     (resets)
                                (``RESET_DROPS``, a fragment sent during the reset is
                                discarded, one on the first edge allowed after it and
                                one later must pass whole),
                                core reset alone with a read, a partition read and a
                                write waiting for its end, ``cfg_rst_n`` alone late and
                                early in a write. On layout revision 2, first a core     E8
                                reset in traffic under a random ``egr_ready``, with
                                ``EGRESS_HELD`` set since the run's first reset and no
                                write, and a read of it that waits for the reset's end
                                and must return 0. Last, the first fragments after a
                                release: four carriers at 100 MHz under
                                ``TARGET_MANUAL`` 1500, stamps 300 to 690 cycles before
                                the first beat. Four core resets of 16 core cycles in
                                traffic, each after every carrier clock stopped (all
                                inside a fragment once, all between once), with no
                                carrier clock during the reset; ``CONTROL`` and
                                ``TARGET_MANUAL`` written again, and a fragment on every
                                carrier from the first edge allowed, the 8th
                                ``core_clk`` edge. Then each carrier reset between
                                fragments: 4 to 6 idle beats, 17 core cycles with the
                                clock stopped, and a fragment of two payload words from
                                the 5th edge. Every fragment must pass. These cases
                                fail on the FIFO whose write side left reset on the
                                carrier clock (before ``f3b4201``). Last, on each
                                carrier, a header strobe captured 0.25 to 1.15 ns
                                before ``rx_rst_n`` rises, with the first ``core_clk``
                                edge after the release ahead of its falling edge. That
                                fragment must be lost and the next one must pass.
                                Then slow carriers, with each carrier's pins driven
                                by the case and no fragment given to the model, so
                                that any word at egress or any count fails: on every
                                carrier at 50 and at 25 MHz, four idle beats during
                                the carrier reset, a header strobe 0.9 ns before
                                ``rx_rst_n`` rises, the release 0.1 to 0.4 ns ahead
                                of a ``core_clk`` edge and the clock falling half a
                                period after the strobe, and the header's other
                                beats and two payload words without the frame bit
                                from the 5th edge; then a core reset of its minimum
                                length with every carrier at 10 MHz, three idle beats,
                                strobes 1, 2, 4 and 6 ns before ``core_rst_n`` rises
                                and the rest from the 8th edge. Nothing may be
                                stored, counted or sent, and a fragment afterwards
                                on each carrier must pass. On the RTL before the
                                capture's arming flop (``bd6bd84``) the run fails:
                                four of the strobes' fragments leave egress as words
                                of no known fragment, and the run stops at its limit
                                of 40 errors in the 25 MHz cases, before the core
                                reset case. A scratch copy of the bench without the
                                carrier reset cases failed on that RTL in the core
                                reset case with 17 errors: each strobe was stored
                                and joined its follower (``CRC_ERRORS`` and
                                ``CUT_SHORT`` 1 on every carrier), and the
                                followers never left egress.
``test=reset_minimum,seed=1``   Random start (delays, rates, load, CRC errors, ready,    (resets)
``test=reset_minimum,seed=2``   settings), then core, each carrier, cfg, all together,
                                and core with one carrier, each at its minimum length at
                                a random phase, with ID reads running throughout. After
                                each reset but cfg's, a fragment on every carrier that
                                it cleared, whose first edge comes at a random phase of
                                the first cycle allowed after it, must pass whole.
``test=reset_sweep``            Core reset in each of 36 cycles of a register read and   R5, R10
                                of a write, ``cfg_rst_n`` in each of 30 cycles of a read
                                and of a write, a carrier reset swept over the last
                                beats of a fragment and their crossing in 3.9 ns steps,
                                a core reset swept the same way, and a core reset with
                                ``core_clk`` stopped and old data in the core.
=============================== ======================================================== ==============

The workload's merge load is measured at egress, because the merge itself
is not visible at the ports. With two-word fragments every fragment is one
payload word at egress and two words through the merge, so the figure is
twice the payload words over the cycles between the first and the last
word of the window. Since each carrier's rate is exactly one fragment per
80 ns, the figure can reach 85% only if the merge keeps up with 85.1% of
its cycles.

Read to egress
~~~~~~~~~~~~~~

The latency section of the specification counts 10 cycles from the
delay-line read of a payload word to egress, and the limit is 11. The read
is not visible at the ports, so the workload derives its cycle from the
release. A due fragment's header leaves the release register in the cycle
in which its first payload read is issued, and the release condition is
evaluated on the partition's own ``tb_time``. That time lags the bench's
count of ``core_clk`` edges by 6 cycles:

===================================================== ======
stage                                                 cycles
===================================================== ======
reset synchronizer, second stage, and two top stages  3
broadcast registers at the top                        2
partition boundary register                           1
===================================================== ======

The first of these is counted from the edge at which ``core_rst_n`` is
first sampled high, which is where the bench's count starts. The latency
probes of ``test=workload`` (one-word fragments on every carrier 120 cycles
apart and one 32-word fragment, egress always ready) give
``release_to_egress_cycles`` as the worst distance from the first cycle of
the release condition to the first payload word on ``egr_data``.
``read_to_egress_cycles`` is that figure less 6, and the run fails when it
exceeds 10. On this revision the run prints 16 and 10.

The check was seen to fail on a copy of the RTL with one more register
after the partition's output register, which lengthens the path by one
cycle. The workload then printed 17 and 11 and failed with::

    ERROR at 10447.3 ns, cycle 1227, latency: first payload word 11 cycles
    after its delay-line read, the specification gives 10

Tracker cases
-------------

The tracker cases at the end of ``test=target_rate`` read the window
registers after every sample, on all four carriers at once. A new
``SAMPLE_INTERVAL`` of 640 restarts the tick counters, so the bench knows
each carrier's tick phase to a few cycles and sends one one-word fragment
200 cycles after every tick. Each fragment's timestamp is lowered by a
chosen offset, which raises its sample by the same amount and keeps the CRC
good. The base of a carrier is its ``WINDOW_MIN`` after three samples at
offset 0. Every reading is judged within 6 cycles, because a header's
crossing of the carrier FIFO moves its sample by a cycle or two.

New interval
    This case comes first and checks the restart that the others rely on.
    After a carrier reset, with ``ACQUIRE_COUNT`` at 1 and ``SAMPLE_LIMIT``
    at 100,000, each carrier gets a ``SAMPLE_INTERVAL`` of 1,000, a fragment
    300 cycles later that takes any tick still waiting for a header, and
    500 cycles into the interval a new ``SAMPLE_INTERVAL`` of 400. Around
    one and two new intervals after that write's access cycle, ten one-word
    fragments with one timestamp reach the port 12 cycles apart, starting 60
    cycles early (the second group 6 cycles later in its interval). Only the
    first header after a tick gives a sample, and the timestamps are lowered
    by 200 and 400 so that the group's sample is the window's highest. From
    ``DLY_MAX`` less the allowance, the timestamp and the partition's time
    lag, the bench knows the cycle in which that header left the header
    check, so the tick lies within the 12 cycles before it. The ranges of
    the two groups must overlap, and the overlap must meet 0 to 5 cycles
    after a full interval from the access cycle, because the partition
    takes the write over the register bus within the two cycles before its
    acknowledge and applies it from the next one. On this RTL the overlap
    is 2 cycles before to 5 cycles after on carriers 1 to 3, and 1 before
    to 6 after on carrier 0. A tick counter that kept its old phase or
    counted the new interval from the last tick would put the ticks
    hundreds of cycles off.

Ramp
    Offsets 0, 0 and 0, then up by 40 to 560 and down by 40 to 0 again, 31
    samples in all. After each sample from the third on, ``WINDOW_MIN``,
    ``DLY_MAX`` less the allowance and ``RATE`` must give the lowest offset,
    the highest offset, and the newest minus the oldest offset of the last
    12 samples. Steps of 40 stay inside ``SAMPLE_LIMIT`` (64), and every
    slot of the history holds the oldest sample once on the way up and once
    on the way down.

Restart
    After a carrier reset, one sample 1000 high and then three at the base.
    The second sample disagrees and starts the count again, so ``dly_valid``
    rises only after the fourth, and the window holds the last three alone
    (``DLY_MAX`` is the base plus the allowance and ``RATE`` is 0).

Six samples
    With ``ACQUIRE_COUNT`` at 6, ``dly_valid`` must still be low after five
    agreeing samples and high after the sixth.

One sample
    With ``ACQUIRE_COUNT`` at 1 and only carrier N enabled in automatic mode,
    a carrier reset and one fragment must set ``dly_valid``, with ``DLY_MAX``
    equal to ``WINDOW_MIN`` plus the allowance, ``RATE`` 0 and ``TARGET``
    equal to ``DLY_MAX`` plus ``GUARD``. The target held over from manual
    mode lies 4,000 cycles ahead. Fragment W on carrier N+1 is stamped so
    that the new target makes it due about 150 cycles after the sample. W
    and the sampled fragment must not leave egress before their stamp plus
    ``TARGET``. A ``dly_valid`` that rose before the window was published
    would bring a target of ``GUARD`` alone, since ``DLY_MAX`` still reads
    0, and release W at once.

Word period
    Every carrier's clock stops after the fourth payload word of a nine-word
    fragment, first for 1,100 cycles and then for 66,000 cycles.
    ``WORD_PERIOD`` must read the carrier's own pause plus 32 to 44 cycles
    in the first case, which sets bit 10, and 65,535 in the second. A third
    round with no pause must bring it back to the same range, which is 37 or
    38 on the carrier that stops last. Last, a fragment of two payload words
    is followed 300 cycles later by one of eight with a bad CRC, and
    ``WORD_PERIOD`` must not change.

Target through a scan
    Every carrier first holds a full window of samples at its base. Then,
    carrier by carrier, only carrier N sets the automatic target, and one
    sample arrives 1,000 below the base. The window maximum and the target
    must not move. Twenty-five one-word fragments on the next carrier fall
    due every four cycles from 20 cycles before that sample's arrival, and
    each must reach egress within 18 cycles of its release.

Acquisition behind a running scan
    With ``ACQUIRE_COUNT`` at 14 and a ``SAMPLE_INTERVAL`` of 16, one
    fragment arrives per tick. The 13th follows the 12th within 10 cycles,
    so its sample waits for the 12th sample's scan of eleven entries. The
    14th reaches the port 500 cycles late while its timestamp stays in
    order, so its sample lies 500 above the rest. Only carrier N sets the
    target, which is held 4,000 cycles ahead from manual mode. Fragment W
    on the next carrier is due 200 cycles before the 14th sample under the
    window of the first 13, and 300 cycles after it under the final
    target, and must not leave before its stamp plus the final ``TARGET``.
    The bench knows the 16-cycle tick phase only to a few cycles, so each
    carrier runs the train at four offsets, four cycles apart.

Three more cases sit in other runs.

FIFO exactly full (``test=errors``)
    In each of four rounds, with every FIFO empty, ``core_clk`` is stopped
    within a cycle of the first beat of a one-word fragment on every
    carrier. Each carrier writes that fragment's eight beats and then the
    strobe of a second fragment. The first must pass whole, and the second
    must vanish, because its strobe meets a full FIFO. The carrier clock
    then runs idle until the full flag has caught up, and a fragment with
    one extra beat moves the read pointer by one beat for the next round.
    The four rounds put the read pointer at every position modulo four, so
    the full flag is seen at each bit pattern of the Gray code's low bits.

Past 8,192 events (``test=registers``)
    After a reset of every carrier, ``ACQUIRE_COUNT`` is 8,193, the
    ``SAMPLE_INTERVAL`` is 16 and the ``RELEASE_LIMIT`` is 100. Every
    carrier then sends one-word fragments back to back for about 8,230
    ticks, so every tick gives one agreeing sample, and every fragment is
    read through at the head. ``CARRIER_STATE`` must show no ``dly_valid``
    40 ticks before the 8,193rd sample and all four 40 ticks after it, and
    ``HEAD_DROPS`` must count every fragment, about 14,000 on each carrier.
    This phase takes most of the run's time.

``EGRESS_HELD`` (``test=registers``, layout revision 2)
    The flag reads 0 after reset and after a write of all ones, after
    ``egr_ready`` low with no word offered, and after a three-fragment
    packet sent with ``egr_ready`` high. The same packet with ``egr_ready``
    low for three cycles after its sixth payload word sets it, and it
    reads exactly 1. Reads of ``0x000``, ``0x011``, ``0x012``, ``0x014``,
    ``0x018``, ``0x030``, ``0x050`` and ``0x090`` and writes to them, to
    ``GUARD`` and to carrier 0's ``FRAGMENTS``, a carrier reset and a
    register port reset leave it set, and a write of zero clears it. A
    hold-off while carrier 2 is in reset sets it again. For the exact cycles,
    words wait at egress under ``egr_ready`` low, so egress is held off in
    every cycle until ``egr_ready`` rises. In four rounds, a clearing
    write's last hold-off lies 2 cycles before to 1 cycle after its access
    cycle, and the flag must read 0, 0, 1 and 1. In four more, egress
    streams a backlog of 16-word fragments with ``egr_ready`` high after a
    clearing write, and ``egr_ready`` falls 2 cycles before to 1 cycle
    after the access cycle of a read, which must return 1, 1, 0 and 0. The
    model must see the first hold-off in exactly that cycle. Last, a read
    whose first hold-off lies 2 cycles before or 1 cycle after its access
    cycle is acknowledged, and a core reset follows at once. The read must
    return 1 and 0, the flag as it stood at the start of its access cycle,
    although egress was held off before the reset in both rounds, and a
    read after the reset returns 0.

Readings of the specification
-----------------------------

The bench takes these readings where the documents leave a choice.

* Every rising edge of ``rx_clk`` is a beat, as above.
* ``WORD_PERIOD`` resets to 38, as the tracker section says. The register
  table gives 0.
* Once a manual target has been in force, switching back to automatic mode
  with no carrier valid holds that target, and it stays valid.
* A partition's ``FRAGMENTS`` counts fragments that are written whole into
  the delay line, including those later read through at the head.
* ``LENGTH_ERRORS`` is judged only after the run of extra beats has ended
  with the next strobe.
* ``PACKETS`` counts packets that end with a normal last word. An abort word
  counts in ``ABORTED`` only.
* Invalid bytes of the last word of a packet are not compared.
* A carrier FIFO can fill only while ``core_clk`` stalls or a carrier runs
  faster than the core. The bench stalls ``core_clk``, once with the
  carrier's clock running until the FIFO has drained and once with it
  stopped right after the overflow.
* The 6,000-cycle-low sample is injected while the carrier's window is
  held, where the sample limit drops it. As the first header after a
  timeout it would wait 6,000 cycles at the head, inside the release limit.
* A write from ``cfg_clk`` that ``cfg_rst_n`` meets four cycles after the
  request has been completed by the core side. One that it meets within a
  nanosecond may or may not be.
* ``STATUS`` answers within three ``cfg_clk`` cycles, and its bit 0 is set
  whenever ``core_rst_n`` is low, also with ``core_clk`` stopped.
* The 33-word allowance in ``DLY_MAX`` is computed from the value that
  ``WORD_PERIOD`` reads.
* A word period longer than the 16 bits of ``WORD_PERIOD`` reads 65,535,
  the largest value the register holds.
* ``ACQUIRE_COUNT`` may be 1. One sample then sets ``dly_valid``, once its
  window is published.
* Under ``scan_mode`` a carrier's capture and FIFO run on the test clock
  with their resets held off, so a fragment that starts in the first cycle
  after a carrier reset must pass whole. What a carrier reset does under
  ``scan_mode`` to a fragment that arrives while it is asserted is not
  judged.
* After a core reset the time base restarts from zero while the far end's
  timestamps go on, so the bench sets ``TARGET_MANUAL`` again from its own
  count.
* The race between a register write and a counter event is seen only
  through the outcome. A write and an event in the same cycle must leave
  the counter at 0 or 1, never at the old value plus one. Whether the event
  was counted in the write's cycle or the next cannot be told from the
  ports.
* For a partition register the specification places only the bus request
  in the access cycle and the acknowledge two cycles after the request at
  the partition pins. The bench reads that as the partition taking the
  write within those cycles, so a restarted tick is judged 0 to 5 cycles
  after a full interval from the access cycle.
* A tick is taken by the first good header that leaves the header check in
  the tick's cycle or later. The bench allows a cycle either way.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over all twelve runs,
with every instance of a module counted as one, and draws its mutants from
the RTL. The partition is measured with the same bench, through its four
instances in ``dut``. The default-draw figures below come from
``signoff run signoff/NAME.toml --only bench,coverage,mutants`` on the RTL
and bench of this revision, and the second draw adds ``--seed 2``. They
are from the previous runs: the RTL before ``f3b4201`` and the bench
before the cases of the first fragment after a release and of the hold
floor, and have not been measured again since.

================= ===================== ===================== =========== =========== ========
level             lines                 branches              mutants     control     draw
================= ===================== ===================== =========== =========== ========
``brx``           100% (1087 of 1087)   99.8% (476 of 477)    30 of 30    20 of 20    default
``brx``           100% (1087 of 1087)   99.8% (476 of 477)    28 of 30    19 of 20    seed 2
``brx_carrier``   100% (641 of 641)     99.6% (268 of 269)    28 of 30    20 of 20    default
``brx_carrier``   100% (641 of 641)     99.6% (268 of 269)    28 of 30    19 of 20    seed 2
``brx`` layout 2  100% (1095 of 1095)   99.8% (481 of 482)    30 of 30    19 of 20    default
``brx`` layout 2  100% (1095 of 1095)   99.8% (481 of 482)    28 of 30    19 of 20    seed 2
================= ===================== ===================== =========== =========== ========

The seed 2 rows come from ``signoff run signoff/NAME.toml --only mutants
--seed 2`` with the cases for P9, P25, T25, T92 and T98 (below) in the
bench (runs so_c_seed2 and so_t_seed2, on the RTL and bench of c9 and
t25). The lines and branches of those rows are the default draw's, since
that run measures no coverage. Before those cases the same draw caught
26 of 30 on the partition and 27 of 30 (17 of 20 in control) on the top.
The survivors now are P12, P15 and P104 on the partition and T24, T30 and
T101 on the top, each with its reason at the end of the next section.
The ``layout 2`` rows are the bench on the metal revision's RTL, described
in the section "Metal revision" below.

The bars are 90% of lines and of branches, 26 of 30 mutants over all
modules and 14 of 20 in control logic. No coverage exclusion is used.
One branch stays open on both levels. In the tracker, the count of
agreeing samples during acquisition stops at 2^32 - 1, which takes that
many samples while ``dly_valid`` is low (about ten minutes of traffic at
the shortest sample interval, with ``ACQUIRE_COUNT`` at its largest). No
run gets there, but an input does, so the branch is left open rather than
excluded.

Surviving mutants and the cases that catch them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw left eight survivors on the partition and five on the top
before the cases below were added. For each one we worked out from the
specification what the mutant changes at the ports, and added a case that
looks there. Every case runs on all four carriers, so the same mutant
drawn in another partition instance is caught as well. The mutant itself
was the bad input on which each new check was first seen to fail, in the
mutants check of the default draw (the runs of the table above). Mutants
are named by their place in the RTL and their number in that draw (P for
the partition, T for the top).

======================================== ======================================================= ===============
case                                     mutant it catches                                       run
======================================== ======================================================= ===============
window over a ramp of samples            ``brx_tracker.v:370``, ``write_slot == 0`` inverted     ``target_rate``
                                         in the slot before the newest (T104)
window over a ramp of samples            ``brx_tracker.v:349``, ``issue`` stuck at 1 at the      ``target_rate``
                                         clock gate of history slot 0 (T106)
window over a ramp of samples            ``brx_tracker.v:472``, ``distance_first`` stuck at 0,   ``target_rate``
                                         so the low distance carries over between scans (T100)
acquisition restarted                    ``brx_tracker.v:322``, ``pending_restart`` never        ``target_rate``
                                         loaded, so the history keeps the disagreeing sample
                                         (P94)
acquisition on a single sample           ``brx_tracker.v:310``, ``pending_tag`` inverted, so     ``target_rate``
                                         the completing scan never sets ``dly_valid`` (P109)
acquisition on a single sample           ``brx_tracker.v:558``, ``window_ready`` stuck at 1 in   ``target_rate``
                                         ``dly_valid`` (T28)
word period, pause of 1,100 cycles       ``brx_tracker.v:522``, bit 10 of the period timer       ``target_rate``
                                         stuck at 0 (P108)
word period, pause of 66,000 cycles      ``brx_tracker.v:529``, the period timer wraps instead   ``target_rate``
                                         of stopping at 65,535 (P102)
fragment into a nearly full delay line   ``brx_delay_line.v:46``, the header check of the free   ``overflow``
                                         space also applied to payload words (P107)
``LATE`` counted before clearing         ``brx_carrier_counter.v:16``, bit 9 of the increment    ``registers``
                                         of ``LATE`` stuck at 1 (P93)
carrier reset under ``scan_mode``        ``brx_reset_sync.v:23``, ``scan_mode`` stuck at 0 in    ``registers``
                                         carrier 3's rx-side reset synchronizer, removed
                                         since (T1)
acquisition on six samples               ``brx_tracker.v:299``, bit 2 of the agreeing-sample     ``target_rate``
                                         count's increment stuck at 1 (P101, seed 2)
word period over a bad CRC               ``brx_header_check.v:57``, payload words of a dropped   ``target_rate``
                                         fragment passed on (P30, seed 2)
fragment into a nearly full delay line   ``brx_delay_line.v:82``, bit 4 of the header pointer    ``overflow``
                                         inverted in the free space (P5, seed 2)
carrier FIFO full, on every carrier      ``brx_async_fifo.v:30``, a full FIFO written all the    ``errors``
                                         same, in carrier 2 (T6, seed 2)
counters before clearing                 ``brx_carrier_regs.v:162``, the clearing write to       ``registers``
                                         ``HEAD_DROPS`` of carrier 3 lost (T19, seed 2)
past 8,192 events                        ``brx_carrier_counter.v:16``, bit 13 of the             ``registers``
                                         ``HEAD_DROPS`` increment stuck at 0 (P9, seed 2)
past 8,192 events                        ``brx_tracker.v:283``, bit 13 of the agreeing-sample    ``registers``
                                         count inverted (P25, seed 2)
FIFO exactly full                        ``brx_sync.v:14``, bit 0 of the read pointer's first    ``errors``
                                         synchronizer stage into the write side stuck at 1 in
                                         carrier 3 (T25, seed 2)
target through a scan                    ``brx_tracker.v:507``, ``scan_done`` inverted as the    ``target_rate``
                                         enable of ``window_max`` in carrier 2 (T92, seed 2)
acquisition behind a running scan        ``brx_tracker.v:322``, ``take_sample`` stuck at 1 as    ``target_rate``
                                         the enable of ``pending_tag`` in carrier 3 (T98,
                                         seed 2)
======================================== ======================================================= ===============

The first error that each mutant gave:

.. code-block:: text

    T104  sample 4 of the ramp: carrier 1 RATE reads 40, newest minus oldest is 80
    T106  sample 16 of the ramp: carrier 2 WINDOW_MIN is 160 above the base, the
          window's lowest sample 120
    T100  sample 17 of the ramp: carrier 0 WINDOW_MIN is 85 above the base, the
          window's lowest sample 160
    P94   acquisition after a disagreeing sample: carrier 0 DLY_MAX less the
          allowance is 1000 above the base, the window's highest sample 0
    P109  carrier 0 valid on one sample: CARRIER_STATE reads 1c, expected 01 under
          mask 01
    T28   fragment 391 (carrier 0 ts 0000b46a len 1 sop eop idx 0) left egress 293
          cycles before it was due under TARGET 0000024a
    P108  word period with a pause of 1100 cycles: carrier 0 WORD_PERIOD reads 143,
          expected 1162 to 1174
    P102  word period with a pause of 66000 cycles: carrier 0 WORD_PERIOD reads 531,
          expected 65535 to 65535
    P107  expected word 0 of fragment 16254776 probe (carrier 0 ...), seen word 0 of
          fragment 1848 exact fit (carrier 0 ...)
    P93   counters before clearing: carrier 0 LATE reads 513, expected 1
    T1    fragment 146 after a reset under scan_mode (carrier 3 ts 000088ad len 2
          sop eop idx 0) never left egress

Before these cases the bench read the window registers only a few times,
with tolerances wider than one step between samples, and it never saw a
carrier acquire on one sample or a word period beyond 76 cycles. ``LATE``
was never predicted exactly, and no fragment reached a delay line with
fewer than 33 words free.

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two partition mutants of the default draw cannot be caught by any legal
stimulus, for the reasons below.

``brx_sram_512x64.v:12``, ``A_REN`` stuck at 1 on bank 1 of the delay line (P11)
    With ``A_WEN`` and ``A_REN`` both high the macro writes through, so its
    output takes the written word instead of holding the last one read.
    The delay line uses a bank's output only through its capture register,
    and only in the cycle after a read of that bank, where
    ``captured_bank`` and ``captured_header_bank`` select it. A bank is
    never written in a cycle in which it is read, because a write waits in
    the write buffer while its bank is read. A write-through therefore
    changes the output only in cycles that no read uses. Sign-off sets this
    mutant aside by its rule for unused reads when that analysis finishes,
    and counts it as a survivor when it does not, as in the run of the table
    above.

``brx_clock_mux.v:9``, the test clock inverted at the carrier's rx clock mux (P16)
    The test input of the mux is selected only under ``scan_mode``, where
    the carrier's rx side then runs on the falling edge of ``core_clk``
    instead of the rising one. The capture flops take each beat half a
    cycle early, and the FIFO write side, which normally writes on the
    falling edge, writes on the next rising edge. The new write pointer
    reaches the core side's synchronizer at the same rising edge in both
    cases, because it is written either half a cycle before that edge or at
    the edge itself, where the synchronizer still samples the old value.
    The core side therefore reads the same beats in the same cycles,
    provided ``rx_data`` and ``rx_frame`` hold from the falling edge to the
    next rising edge. The top's shift-mode budget requires that, since the
    carrier pins change 2 ns to 16 ns after the rising edge of the 40 ns
    ``scan_clk``. The full flag moves by half a cycle, but under
    ``scan_mode`` the FIFO is written and read once per cycle and holds
    about three beats, so it never fills. The ``rx_rst_n`` synchronizer on
    that clock is held inactive by ``scan_mode`` either way.

Second draw
~~~~~~~~~~~

With ``--seed 2``, the bench with the cases above for the default draw
caught 24 of 30 on the partition and 25 of 30 on the top, below the bar of
26. The rows for P101, P30, P5, T6 and T19 in the table above came from
that draw, and their first errors were:

.. code-block:: text

    P101  five agreeing samples of six: CARRIER_STATE reads 1f, expected 00 under
          mask 0f
    P30   carrier 0 WORD_PERIOD after a bad CRC (108) reads 00000148, expected
          00000043
    P5    expected word 0 of fragment 1753 (carrier 1 ...), seen word 19 of
          fragment 1849 one word too long (carrier 1 ...)
    T6    after error injection: carrier 2 CRC_ERRORS reads 1, expected 0
    T19   counters after clearing writes: carrier 3 HEAD_DROPS reads 1, expected 0

The last five rows of the table came from the survivors of that draw
that a port can show. Each was applied by hand to a copy of the RTL, and
the run named in the table failed on it and passed without it. Their first
errors were:

.. code-block:: text

    P9    past 8,192 events: carrier 0 HEAD_DROPS reads 5827, expected 14019
    P25   past 8,192 events: 40 ticks after the last agreeing sample:
          CARRIER_STATE reads 10, expected 0f under mask 0f
    T25   carrier FIFO exactly full: expected word 0 of fragment 347 (carrier 3
          ...), seen word 0 of fragment 345 (carrier 2 ...), then carrier 3
          FRAGMENTS reads 67, expected 69
    T92   window maximum during a scan: fragment 518 comb (carrier 3 ...) left
          egress 22 cycles after it was due under TARGET 00000249, during a
          scan of carrier 2
    T98   acquisition behind a running scan: expected word 0 of fragment 779
          (carrier 3 ...), seen word 0 of fragment 791 W (carrier 0 ...)

P9 and P25 show only after 8,192 head drops or agreeing samples, T25 only
with seven or more beats in a stalled FIFO, and T92 and T98 move the target
for about one scan, a dozen cycles, which the register reads could not
resolve. The new cases look at egress instead, where a cycle shows.

These survivors of the second draw remained on the RTL before
``f3b4201``. None is claimed to be equivalent unless the reason says so.
P12 and P15 lay in the FIFO's write-side reset synchronizer on the falling
carrier clock, which that commit removed, so the text below describes the
previous FIFO. The survivors on the current RTL are listed in the section
"Mutants of the mended RTL" below.

* ``brx_sram_512x64.v:16``, ``A_REN`` stuck at 1 on bank 1 (P104). The
  same write-through as P11 above, which no port shows.
* ``brx_reset_sync.v:23``, the FIFO read side's reset synchronizer held
  inactive as under ``scan_mode`` (P12). A carrier or core reset still
  clears the write side, and the read side then reads at most 15 stale
  beats, which arrive while the gearbox is held by the carrier or core
  reset of at least 16 cycles. We found no legal stimulus that shows it,
  but have not proved that none exists.
* ``brx_sync.v:14``, the first stage of the read pointer's synchronizer
  into the write side not reset (P15). A carrier or core reset clears both
  sides of the FIFO at once, so the read pointer is zero from the start of
  the reset until the write side has stored a beat. The write side's reset
  synchronizer releases only on the second falling edge of the carrier
  clock after the reset ends, and each of those edges loads the unreset
  first stage with that zero while the second stage is still held in
  reset. A stale pointer therefore never reaches the full flag, whether or
  not the carrier clock ran during the reset. Under ``scan_mode`` neither
  stage is reset at all. With that stage left unreset on a copy of the
  RTL, ``test=errors``, ``test=registers`` and all four reset runs still
  passed.
* ``brx_clock_mux.v:9``, the test clock inverted at carrier 0's
  ``cfg_clk`` mux (T24). It acts only under ``scan_mode``, like P16, and
  the bench makes no register access under ``scan_mode``.
* ``brx_tracker.v:283``, ``run_next != 1`` stuck at 1 in carrier 2 (T30).
  The count is 1 only while the history is empty, where a restart and a
  continued count both give one entry and a count of 2, so we expect no
  port to show it.
* ``brx_carrier.v:58``, the partition's credit input register of carrier 1
  not reset (T101). It follows ``out_credit``, which the top holds low in
  reset, so after a core reset of the specified length with ``core_clk``
  running it is low. We expect no port to show it.

Mutants of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw on the RTL of ``f3b4201`` (the FIFO reset on
``core_clk`` and ``GUARD`` in the hold floor), with every case of this
document in the bench, comes from the recorded sign-off runs of c20 and
t37a. The second draw has not been run on this RTL.

================= ===================== ===================== =========== ===========
level             lines                 branches              mutants     control
================= ===================== ===================== =========== ===========
``brx``           100% (1093 of 1093)   99.8% (481 of 482)    30 of 30    19 of 20
``brx_carrier``   100% (639 of 639)     99.6% (268 of 269)    28 of 30    20 of 20
================= ===================== ===================== =========== ===========

The open branch is the tracker's one above, on both levels.

* ``brx_reset_sync.v:13``, ``stage1`` stuck at 1 in the FIFO's reset
  synchronizer (P14), releases both FIFO sides one ``core_clk`` edge
  early. Storing more of the beats before the fifth edge is allowed, but
  the write side writes on the falling edge of ``rx_clkN``, so the early
  release also stores a beat captured while ``rx_rst_nN`` was still low.
  It survived the bench of c20's first sign-off. The case of a header
  strobe captured just before a carrier reset ends (``test=reset_domains``)
  now catches it. With the mutant applied by hand to a copy of the RTL
  the run failed with "carrier 2 strobe captured just before its reset
  ends: expected word 0 of fragment 1091 (carrier 0 ...), seen ... word 0
  of fragment 1090 strobe during a carrier reset (carrier 0 ...)", and it
  passed without it. The lost fragment is carrier 0's, which leaves the
  delay line during carrier 2's case.
* ``brx_delay_line.v:102``, slot 0 of carrier 3's write buffer loaded at
  every push (T110), survives. It is proved invisible at the ports, as
  described in the section "Write buffer of the delay line" below.
* ``brx_sram_512x64.v:12``, ``A_REN`` stuck at 1 on bank 1 (P10), is the
  write-through of P11 above, which no port shows.
* ``brx_clock_mux.v:9``, the test clock inverted at the carrier's rx clock
  mux (P16), acts only under ``scan_mode``, as P16 of the earlier draw.
  The FIFO's reset synchronizer now runs on ``core_clk`` and is held
  inactive by ``scan_mode`` as before.

Mutants of the arming flop's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw on the RTL of ``23fa047`` (the arming flop before the
carrier FIFO's write), with every case of this document in the bench,
comes from the recorded and ``--release`` sign-off runs of c21 and the
``--release`` run of t38. The second draw has not been run on this RTL.

================= ===================== ===================== =========== ===========
level             lines                 branches              mutants     control
================= ===================== ===================== =========== ===========
``brx``           100% (1097 of 1097)   99.8% (483 of 484)    30 of 30    20 of 20
``brx_carrier``   100% (643 of 643)     99.6% (270 of 271)    27 of 30    20 of 20
================= ===================== ===================== =========== ===========

The open branch is the tracker's one above, on both levels. On the
partition sign-off counts three more mutants as proved equivalent, and on
the top one more, with two more in control and one set aside by its rule
(an SRAM's idle pins, unused reads, order of words or scan mode).

* ``brx_reset_sync.v:13``, ``stage1`` stuck at 1 in the FIFO's reset
  synchronizer (partition 14), survives again. It releases both FIFO sides
  one ``core_clk`` edge early. On c20's RTL that stored a strobe captured
  while ``rx_rst_nN`` was low, which the case of a strobe captured just
  before a carrier reset ends caught. The arming flop now keeps such a
  beat out however early the release comes, since the release still
  follows the rising edge of ``rx_rst_nN`` and the flop is set only by a
  carrier edge after it. What is left is a write side free one core cycle
  sooner, so that a beat between the release and the first edge that the
  specification gives may be stored where it would otherwise be lost, and
  the specification allows either. The stage is there for metastability,
  which the bench does not model. We expect no port to show it, and have
  not proved that none does.
* ``brx_sram_512x64.v:12``, ``A_REN`` stuck at 1 on bank 1 (partition 10),
  is the write-through of P11 above, which no port shows.
* ``brx_clock_mux.v:9``, the test clock inverted at the carrier's rx clock
  mux (partition 16), acts only under ``scan_mode``, as P16 of the earlier
  draw.

Metal revision
--------------

The figures of this section come from the bench on the metal revision's
RTL: ``signoff run signoff/brx_rev2.toml --only
design,bench,coverage,mutants`` and the same with ``--only mutants --seed
2``, with every case above in the bench. The base layout's configuration,
``signoff/brx.toml``, passes design and bench on its own RTL with the same
bench. The CPU times are Verilator's own, from the two runs made side by
side on one machine, and vary with its load by a third or so. They are
from the previous runs, before the cases of the first fragment after a
release and of the hold floor, and were not measured again with them.

================================== ================= =================
figure                             metal revision    base layout
================================== ================= =================
bench, CPU time of the twelve runs 18.7 s            21.7 s
``test=registers``                 7.3 s             9.5 s
``test=target_rate``               2.9 s             4.3 s
``test=reset_domains``             0.7 s             0.7 s
lines                              1095 of 1095      not run
branches                           481 of 482        not run
mutants, default draw              30 of 30, 19 of   not run
                                   20 in control
mutants, seed 2                    28 of 30, 19 of   not run
                                   20 in control
================================== ================= =================

The open branch is the tracker's one above. The mutant draws differ from
the base layout's, since the new register adds expressions to draw from.
Two mutants fell in the new logic, ``egress_holdoff`` stuck at 1 in the
default draw and ``egr_valid`` inverted in it in the second. Sign-off
names ``test=reset_sweep`` for both, whose counter checks read the flag as
1 where egress was never held off. The second draw leaves the three
survivors of the base layout's second draw, here numbered 25, 31 and 101
(T24, T30 and T101 above, with the reasons given there). The default draw
leaves one new survivor.

``brx_tracker.v:522``, ``measuring`` of carrier 1 not reset (95)
    The flag marks a word period measurement in progress, and it stays set
    after a fragment shorter than eight payload words. Unreset, it can be
    set when a core reset ends, so the period timer counts from then on.
    The core reset also clears the gearbox and the header check, and the
    carrier starts again at its next strobe, so the first word that
    reaches the tracker after the reset is a good header. That header sets
    the flag, clears the payload count and restarts the timer in any case,
    and ``WORD_PERIOD`` is written only at the eighth payload word behind
    it. We found no port that shows the mutant.

Saturating counters
-------------------

The bench can not reach 2^32 events, so the saturating counters are proven
instead. ``make counter-proof`` runs SymbiYosys in prove mode (k-induction
to depth 4, smtbmc on z3) on ``brx_cfg_counter`` and
``brx_carrier_counter``. Each module sits in a wrapper under
``tests/formal/`` that states the counter rules of the interface document
and starts from any state. Reset and the cycle after it give 0. An event
below all ones adds exactly 1, an event at all ones leaves the count there,
and the count holds without an event and never decreases without a write.
A write gives 0, or 1 with an event in the same cycle. ``brx_cfg_counter``
registers its event input, so we take that cycle as the one in which the
event reaches the count, one cycle after it arrives at the port. Both
proofs finish in about a second. ``make counter-proof-fails`` runs the same
proofs on copies of both modules that wrap to zero at all ones, and passes
only when both fail the saturation assertion.

Write buffer of the delay line
------------------------------

Mutant 110 of the top's default draw (``brx_delay_line.v:102``,
``slot_in == slot`` stuck at 1 in the clock enable of write-buffer slot 0
of carrier 3) loads slot 0 at every push. That matters only when a push
into slot 1 meets a word in slot 0 that is not written to its bank in the
same cycle, so we proved that this never happens. ``make
write-buffer-proof`` runs two SymbiYosys proofs (abc pdr). The first takes
``brx_gearbox`` and ``brx_header_check`` with any beats, carrier resets and
core resets, and proves that both put out words at least four cycles
apart. The second takes ``brx_delay_line`` and ``brx_release`` with
fragment words at least four cycles apart and every other input free
(flags, data, abort, time base, target, release limit and head-buffer
pops). It proves that the write buffer is empty at every push and that no
word waits more than two cycles for its bank. Cover tasks reach two words
exactly four cycles apart, a word that waits two cycles, and a pair read
that holds a buffered word back, so the bounds are tight.

Both proofs read ``rtl/`` unchanged. The clock gate is replaced by a model
of its function (a latch and an AND, in multiclock mode), and each SRAM
bank by a model that may return any word on every read. Three steps were
read from the RTL and are not proved. The tracker passes the header
check's words on after a fixed four cycles and only removes words, so the
spacing carries over to ``frag_valid``. The four blocks share the
partition's ``rst_n``. Under the mutant, slot 0 differs only while it is
empty, and its word then reaches only SRAM pins that the macro ignores in
that cycle. We therefore take the mutant to be invisible at every port.
``make write-buffer-proof-fails`` runs the second proof with words three
cycles apart and passes only when the assertion ``empty_at_push`` fails.
Both targets are part of ``make check`` and take about 35 s together.

Not covered
-----------

The scan chains are not exercised by this bench; ``make scan-sim`` shifts
them on the layout. The extra credit that the message model catches runs
between the top and the partitions, so no port shows it.

Design faults found
-------------------

A FIFO overflow followed at once by a pause of the carrier's clock first
failed the specification: the next fragment lost its first two beats with
the strobe to the stale full flag, and its other beats were joined to the
damaged fragment, which could leave egress with foreign words where the
lengths fitted. The FIFO's write side now stores nothing after a lost beat
until the next strobe. The new case in the ``errors`` run fails on the
earlier FIFO (a fragment's words joined to another, ``LENGTH_ERRORS`` 1)
and passes on the present one.
