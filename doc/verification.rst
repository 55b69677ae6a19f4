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
    beats are gaps in the clock. During a reset that clears the carrier's
    gearbox, and for twelve cycles after it, the clock runs with idle beats
    (``rx_frame`` low), because the reset's minimum length counts
    ``rx_clk`` cycles. Data and frame change 2.0 ns to 3.8 ns (one value
    per carrier) after the edge that precedes their capture edge. The
    driver adds the faults that a test asks for: a flipped header bit
    after the CRC, a fragment cut short by the next strobe, extra beats
    after a fragment, and a timestamp offset with a good CRC.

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
(wrapped maximum plus ``GUARD``, the ``HOLD_SPAN`` floor when some enabled
carriers have no ``dly_valid``, and the held value when none has). The
bench checks ``TARGET`` against the rule on snapshots of ``DLY_MAX`` and
``CARRIER_STATE`` that did not change between two reads. Where every
sample drifts with the far end's rate offset, a snapshot can straddle a
sample tick, and it is then judged within 8 cycles. A carrier whose frozen
delay held the target would miss by hundreds of cycles.

Runs
----

Every run starts from a reset with every clock running, and every run ends
by waiting for all fragments that egress owes and comparing all 42
counters with the model. The scoreboard checks every egress word in every
run.

=============================== ======================================================== ==============
run                             what it checks                                           review cases
=============================== ======================================================== ==============
``test=workload``               Latency of a fragment released with no contention        R11
                                (``FIGURE release_to_egress_cycles``, at most 18). Four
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
                                A ``core_clk`` stall of 30 beats fills carrier 0's
                                FIFO inside a 17-word fragment, and the strobe of the
                                fragment right behind it cuts that one short. Then the
                                FIFO fills again and carrier 0's clock stops until the
                                next fragment, which loses its header to the stale full
                                flag and must vanish whole, while the cut fragment is
                                closed by the header after it.
``test=overflow``               Frame store full under egress backpressure (``FS_LEVEL`` R12
                                2048, ``MERGE_STALLS``), then the backlog in order.
                                Carrier 1 runs 4,468 cycles behind carrier 0 so that
                                carrier 0's 33-word fragments wait 4,640 cycles (39.5
                                us, the line's span): no drop. A guard of 346 pushes the
                                wait past the span: whole fragments drop and
                                ``LINE_FULL`` counts them.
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
                                carrier times out.
``test=gap``                    A2 lost after A1 (abort word, then B1), a lost middle    (egress rule)
                                fragment, a cut-short fragment inside a packet, a lost
                                first fragment (discards with no abort), a lost last
                                fragment, and 60 random packets with random losses.
``test=registers``              Reset value of every register, read and write of every   (registers)
                                setting, read-only and unused addresses, ``STATE`` while
                                a fragment waits for a target, counters counted and
                                cleared, a clearing write to ``PACKETS`` swept over 30
                                cycles against one packet completing, ``STATUS`` during
                                core and carrier resets. A core reset under
                                ``scan_mode`` clears no setting and does not restart
                                ``TIME``.
``test=reset_domains``          Each carrier reset alone in the middle of a fragment     (resets)
                                (``RESET_DROPS``, a fragment sent during the reset is
                                discarded, one sent at once after it may pass whole),
                                core reset alone with a read, a partition read and a
                                write waiting for its end, ``cfg_rst_n`` alone late and
                                early in a write.
``test=reset_minimum,seed=1``   Random start (delays, rates, load, CRC errors, ready,    (resets)
``test=reset_minimum,seed=2``   settings), then core, each carrier, cfg, all together,
                                and core with one carrier, each at its minimum length at
                                a random phase, with ID reads running throughout.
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

Readings of the specification
-----------------------------

The bench takes these readings where the documents leave a choice.

* Every rising edge of ``rx_clk`` is a beat, as above.
* ``WORD_PERIOD`` resets to 38, as the tracker section says. The register
  table gives 0.
* ``DLY_MAX``, ``WINDOW_MIN`` and ``RATE`` read 0 before any sample.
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
* A fragment whose last beat was captured up to four ``rx_clk`` and twelve
  ``core_clk`` cycles before a carrier reset may still be crossing into the
  core, and may be lost whole. A fragment that starts within 16 core cycles
  after a reset ends may be lost whole. Every later one must pass.
* ``STATUS`` answers within three ``cfg_clk`` cycles, and its bit 0 is set
  whenever ``core_rst_n`` is low, also with ``core_clk`` stopped.
* The 33-word allowance in ``DLY_MAX`` is computed from the value that
  ``WORD_PERIOD`` reads.
* After a core reset the time base restarts from zero while the far end's
  timestamps go on, so the bench sets ``TARGET_MANUAL`` again from its own
  count.
* The race between a register write and a counter event is seen only
  through the outcome. A write and an event in the same cycle must leave
  the counter at 0 or 1, never at the old value plus one. Whether the event
  was counted in the write's cycle or the next cannot be told from the
  ports.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over all twelve runs,
with every instance of a module counted as one, and draws its mutants from
the RTL. The partition is measured with the same bench through
``dut.u_carrier0``. The partition's figures below
come from its sign-off of run c7, and the top's from
``signoff run signoff/brx.toml --only design,bench,coverage,mutants``,
both on the RTL and bench as they stand in this revision.

================= ===================== ===================== =========== ===========
level             lines                 branches              mutants     control
================= ===================== ===================== =========== ===========
``brx``           100% (1087 of 1087)   99.8% (476 of 477)    27 of 30    16 of 20
``brx_carrier``   100% (641 of 641)     99.6% (268 of 269)    29 of 30    14 of 20
================= ===================== ===================== =========== ===========

The bars are 90% of lines and of branches, 26 of 30 mutants over all
modules and 14 of 20 in control logic. No coverage exclusion is used.
One branch stays open on both levels. In the tracker, the count of
agreeing samples during acquisition stops at 2^32 - 1, which takes that
many samples while ``dly_valid`` is low (about ten minutes of traffic at
the shortest sample interval, with ``ACQUIRE_COUNT`` at its largest). No
run gets there, but an input does, so the branch is left open rather than
excluded.

Not covered
-----------

Saturating counters, a change of ``SAMPLE_INTERVAL`` restarting the tick
counter, and the scan chains are not exercised by this bench. The extra
credit that the message model catches runs between the top and the
partitions, so no port shows it.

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
