Protocol models of the merge
============================

The merge's order and credit protocol is model-checked with two Murphi
models. ``model/brx_messages.m`` follows the messages between the carrier
partitions and the top, with no notion of time. ``model/brx_merge_pipeline.m``
follows the partition's release and head buffer, the credit loop, the
staging buffers with their timestamp queues and the merge of the RTL
(``rtl/top/brx_merge.v``, ``rtl/top/brx_staging.v``), cycle by cycle. It was
first written from the specification and has since been brought to the RTL
as it is. The second model is needed because the ordering fault of the
design review (case R1) only shows with the loop's delay and the staging
depth in it.

``make model`` generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on one thread. It runs the configurations
that must pass and a set of faulty ones that must stop on a given error,
and it fails on any other outcome, including a run longer than five
minutes. It runs outside CI. Logs, verifiers and counterexample tables go
to ``build/model/``, and ``model/pipeline_trace.py`` prints each pipeline
counterexample as one line per cycle.

Message model
-------------

A partition sends a released fragment as one message for each word: a
header, its payload words and a last word. Each message needs a credit.
A carrier's words reach the top in order, and the top grants the staging
depth in credits after reset, one message each, and returns one credit
for every word that the merge forwards. Words and credits of the three
carriers travel independently, so every interleaving is explored. The top
checks each word against the fragment that it expects, and a message that
it does not expect stops the run.

The merge forwards a fragment whole, header first, taking each word as
soon as it is in staging. When the last word leaves, the current
fragment's stamp is dropped from its queue and the next fragment is chosen
from the queue heads. An idle merge chooses as soon as a header arrives.
Each pair of carriers i < j is compared once, and j goes first only if
``ts_j - ts_i`` is negative as a signed number, so a tie goes to the lower
carrier. A cyclic order sends the lowest-numbered carrier.

================== ===========================================================
item               size
================== ===========================================================
carriers           3
staging, credits   2 words per carrier
timestamps         3 bits, any distance apart
fragment length    3 words (run ``messages_3word``) or 2 (``messages_2word``)
fragments in play  2 per carrier and 3 in all, from release to last word out
next timestamp     0 to 2 after the carrier's previous one, any value on a
                   carrier that holds none
================== ===========================================================

Stamps are stored relative to the first fragment of the lowest carrier
that holds one. The compares only see differences, so this folds states
that differ by a rotation and keeps the wrap.

The run stops on any of these:

* a word arrives at a full staging buffer, or a credit at a partition that
  already holds the staging depth
* a header inside a fragment, a payload word where a header or the last
  word is due, or a last word out of place
* a timestamp queue overflow, or a queue that disagrees with the headers
  that have arrived
* a forwarded word that is not the next word of the chosen fragment, or
  words of two fragments interleaved
* a choice that is passed by a fragment whose header is in staging and that
  goes first by the pair compare
* a cyclic order whose stamps lie on an arc shorter than half the range, or
  a cyclic order that does not send the lowest carrier
* a state from which no state with every fragment forwarded can be reached
  (liveness), or a state with no way out.

Credits are conserved in every state (invariant), and covers confirm that
staging fills, that the header behind a forwarded fragment arrives, and
that cyclic orders occur.

Pipeline model
--------------

The model has two carriers. For each it holds, in the partition, the
fragments that are due and not yet released, the payload reads still to
issue, the two-cycle read pipeline into the head buffer, the eight-word
head buffer with its credit count, and the output register. In the top it
holds the credit register, the eight-word staging buffer with the flags
that say whether its head word and the word behind it arrived at the last
edge, and the four-entry timestamp queue. The merge holds the registers of
the RTL: the order matrix and candidate bits of the compare stage, the
select, the header and last-word flags, the word count, and the watch and
recheck flags of the hold rule. One rule is one core cycle, and every
register updates at the same edge. In each cycle the frame store may stall
the merge (a free input standing for ``fs_ready``), and each carrier may
have a new fragment become due with a chosen stamp.

The partition works as its release does. The header of the next fragment
is fetched with the previous fragment's last payload read, so the oldest
due fragment goes into the head buffer in the first cycle in which no read
is in flight and the head buffer has room for its header and first payload
word. Its payload reads are issued from that cycle on, one a cycle while
the head buffer has room, and each word arrives two cycles after its read.
A two-word fragment therefore writes its header in cycle r, its payload
word in r + 2, and the next due fragment's header in r + 3. The head buffer
sends a word whenever its credit count is not zero.

The credit loop has the specification's six stages, and a word popped
from staging in cycle t is replaced in cycle t + 5:

===== =========================== ============================================
cycle stage                       state
===== =========================== ============================================
t     staging read                the merge pops the word
t+1   credit register             ``out_credit`` high
t+2   partition credit count      the partition's boundary register holds it
t+3   head buffer read            the count shows it, the head buffer sends
t+4   partition output register   ``out_valid`` high, staging written at the
                                  end of the cycle
t+5   staging write               the word can be read from staging
===== =========================== ============================================

The constant ``LOOP`` counts these stages and adds credit registers for
larger values. The earlier model had a read register behind the head
buffer, which the RTL does not have, so its loop of "six" returned the word
in t + 6 and was seven stages in this count. A pop and an initial grant in
the same cycle share the credit register, and the grant slips by a cycle.

The merge works as the RTL does. The compare stage registers, in every
cycle, ``ts_a - ts_b <= 0`` (signed) for each pair a < b, and each
carrier's candidate bit as its queue holds a stamp and is not popped in
that cycle. The choice is made from these registers when the current last
word moves (busy) or when nothing is in progress (idle), unless it is held,
and it pops the winner's stamp from its queue at once. After a busy choice
the header moves in the next cycle. After an idle choice the header moves
in the same cycle if ``fs_ready`` is high, and otherwise when it returns. A
header written into a head buffer in cycle r, with a credit at hand, is in
staging from r + 3, is a candidate in r + 4 and moves in r + 4 if the merge
is idle.

The choice is held while the carrier just forwarded may have a header
right behind its last word that the matrix has not seen:

* at the last word, when that word or the one behind it arrived at the
  last edge (``word_fresh``, ``second_fresh``)
* one cycle later, when the last word had arrived at the last edge (the
  watch flag) and the new head word did too
* one cycle after an idle choice whose carrier had a second stamp queued
  (the recheck flag).

The first two holds can follow each other, so a hold lasts at most two
cycles. Each term can be switched off with a constant (``HOLD_FRESH``,
``HOLD_SECOND``, ``HOLD_WATCH``, ``HOLD_RECHECK``).

================== ===========================================================
item               size
================== ===========================================================
carriers           2
credit loop        6 stages
staging, credits   8 words per carrier
head buffer        8 words
timestamp queue    4 entries
timestamps         3 bits, the stamps in play equal or one apart, stored
                   relative to the oldest
fragment length    2 words, or 3 (runs ending in ``3word``)
fragments in play  up to 5 per carrier with 2 words, 4 with 3, from due to
                   last word out, none waiting for release (``LIVE``,
                   ``WAITING = 0``); in the ``due`` runs 3 per carrier, one
                   of them due and waiting for its release
================== ===========================================================

The model's order rule counts a fragment's age from the cycle in which it
becomes due. From its sixth cycle after that (``DUE_WINDOW`` of 5) no
fragment that is later in the order (a later stamp, or the same stamp on a
higher carrier) may be chosen while it waits, and a merge that is free to
choose and not holding may not leave it waiting. A fragment that became due
in the same cycle or later may never be chosen ahead of it. With
``WAITING = 0`` a fragment becomes due only when it can go into the head
buffer at once, so its age is counted from its release as in the earlier
model. With ``WAITING = 1`` a fragment can be due while its header still
waits behind the previous fragment's reads, as happens when a partition
releases back-to-back due fragments.

The run stops on any of these:

* a word arrives at a full staging buffer, or a credit count above 8
* a chosen carrier with no header at its staging head, a header inside a
  fragment, or staging that runs dry inside a fragment
* a word that is not the next word of its carrier's chosen fragment, words
  of two fragments interleaved, or a word count that ends a fragment
  elsewhere than on its last word
* a timestamp queue overflow, or a cyclic order among stamps one apart
* an ordering fault under the rule above.

In every state the credits of each carrier add up to 8, and the queue holds
exactly the stamps of the headers in staging, except a chosen header that
has not moved yet (invariants). Covers confirm that staging and the queue
fill, that a candidate meets the fragment in progress, that equal stamps
meet, that each kind of hold occurs, and that a due fragment waits for its
release.

There is no liveness property in this model, because rumur's liveness pass
tripled the run time (449 s for ``pipeline_2word`` in a trial run of the
earlier model). A merge that stops forwarding is caught by the idle rule and
by the dry staging check, and a lost credit by the invariant.

Runs
----

The figures are from one run of ``make model`` on the project machine
(rumur 2025.02.02, one thread), which took 23 minutes in all. Each verifier
compiles in about 7 s. The configurations change the constants named.
Every cover was hit in the passing runs.

==================== ======================================= ============== ========= =====
run                  change                                  result         states    time
==================== ======================================= ============== ========= =====
messages_3word       none                                    pass           2,705,508 135 s
messages_2word       2-word fragments                        pass           1,671,300 92 s
pipeline_2word       none                                    pass           1,243,872 132 s
pipeline_3word       3-word fragments, 4 in play             pass           803,656   78 s
pipeline_due_2word   due fragments wait, 3 in play           pass           1,263,137 135 s
pipeline_due_3word   as above, 3-word fragments              pass           2,153,543 205 s
pipeline_depth7      staging 7                               pass           1,620,745 175 s
pipeline_depth6      staging 6, tie and idle rules off       order fault    869,384   52 s
pipeline_depth6_tie  staging 6                               order fault    239,531   15 s
pipeline_loop7       loop of 7 stages, staging 7, tie and    order fault    3,166,969 247 s
                     idle rules off
pipeline_queue3      queue of 3 entries                      queue overflow 97,634    7 s
pipeline_window4     order held from the fifth cycle, reset  idle merge     673       0 s
                     start
pipeline_no_fresh    no hold on a fresh last word, due       order fault    8,719     0 s
                     fragments wait, 3 in play
pipeline_no_watch    no watch hold, as above                 order fault    33,124    1 s
pipeline_no_second   no hold on a fresh second word, as      order fault    32,146    2 s
                     above, no stalls
pipeline_no_recheck  no recheck hold                         order fault    27,928    1 s
messages_extra_grant 3 credits granted at reset              credit beyond  10,234    0 s
                                                             the depth
==================== ======================================= ============== ========= =====

The faulty pipeline runs except ``pipeline_window4`` start with every
credit granted and the pipeline empty (``GRANTED = 1``), as the testbench
finds it mid-run. ``pipeline_no_second`` also keeps ``fs_ready``
high (``STALLS = 0``), so that its trace can be driven from the ports.

The RTL's pipeline passes at a depth of 8 and a loop of 6 stages in every
configuration, and the models found no ordering fault in it.

What the models leave out
-------------------------

The message model has no timing, so it cannot show the ordering fault of
the pipeline. It chooses from the queue heads after the head update rather
than from a registered matrix, it has two words of staging instead of
eight, one fragment length per run, and at most three fragments in play.

The pipeline model has two carriers, so it does not hold the compares of
four. The message model checks three. Its stamps are never more than one
apart and are stored relative to the oldest one, so its compares never see
a wrap, which the message model covers. It has one fragment length per run
and no 33-word fragment. A run with 2- and 3-word fragments mixed was
stopped at 300 s with 3.1 million states explored and 1.5 million still
queued. The delay line, the release condition, the target and the time
base are replaced by a free choice of the cycle in which a fragment becomes
due, and the frame store by a free stall. The frame store's ``fs_ready`` is
registered from its level and reacts to a merge write two cycles late, so
a stall in the cycle after a lone header has moved cannot happen in the
design, and the testbench cases adapt such traces. Reset happens only at
the start.

The runs in which due fragments wait for their release are cut down. A
full-size run (five fragments in play, any number waiting) was stopped at
300 s with 5.3 million states explored and 3.7 million queued, and one with
four in play and one waiting at 300 s with 2.2 million explored. They hold
three fragments per carrier, at most one of them waiting, so staging never
fills in them. Full staging and the credit loop under backlog are covered
by the runs in which a fragment is due at its release. A run with four in
play and one waiting, started with every credit granted, passed with
2,379,698 states in 285 s, too close to the limit for ``make model``.

Decisions for the specification
-------------------------------

The models needed these choices, which the specification should state:

#. The credit loop of the RTL has exactly the six stages of the
   specification, and a word popped in cycle t is replaced in cycle t + 5.
   The earlier model counted one cycle more.
#. Staging as deep as the loop sends fragments out of order (runs
   ``pipeline_depth6`` and ``pipeline_depth6_tie``), and so does staging of
   7 with a loop of 7 stages (``pipeline_loop7``, which is the earlier
   model's fault at a depth of 7). Staging one word deeper than the loop
   passes (``pipeline_depth7``), so the RTL's 8 words have one word to
   spare. The hold rule did not change which depths fail. The earlier
   model's depth of 7 failed because its loop was one stage longer.
#. The timestamp queue pops at the choice, so it holds only the stamps of
   headers that wait in staging, and ``(DEPTH + 1) / 2`` entries are
   enough, 4 at a depth of 8. Three entries overflow when a stall holds a
   fragment of carrier 0 while four headers of carrier 1 reach staging (run
   ``pipeline_queue3``).
#. Each of the four hold terms is needed (runs ``pipeline_no_fresh``,
   ``pipeline_no_watch``, ``pipeline_no_second``,
   ``pipeline_no_recheck``). The fresh and watch terms only show when a
   fragment can be due while its header still waits behind the previous
   fragment's reads. The order rule must therefore count from the cycle in
   which a fragment becomes due, as the specification's release rule does.
   Counted from the release, the runs pass without those two terms, because
   the fragment behind was released after its competitor.
#. The order that verification can hold the merge to is the model's rule: a
   fragment that became due in cycle d is not passed by a later one from
   cycle d + 6 on, nor by one that became due in the same cycle or after
   it. Holding the order from d + 5 fails right after reset (run
   ``pipeline_window4``). The first credit is counted in cycle 3, so a
   header released in cycle 0 reaches staging in cycle 5 and is a
   candidate in cycle 6. With a credit at hand it is a candidate in r + 4.
#. An idle merge may choose during a stall, and the chosen header then
   waits for ``fs_ready``. A stall stops only the staging read, and the
   compare stage registers in every cycle.
#. Staging never runs dry inside a fragment, because a fragment's words
   enter the head buffer one a cycle after the header lead. The merge needs
   no idle cycle inside a fragment.
#. A pop and an initial grant in the same cycle share the credit register,
   the pop goes first and the grant slips, so a partition never holds more
   than eight credits.
#. The RTL compares each pair a < b as ``ts_a - ts_b <= 0`` (signed), so
   stamps exactly 2^31 apart leave the lower carrier first, as the last
   sentence of the specification's section Staging and merge says. The
   sentence before it says that carrier j goes before a lower carrier i
   only when ``ts_j - ts_i`` is negative, which sends the higher carrier
   first at exactly 2^31, and the message model follows that one. The two
   disagree on which stamps make a cyclic order. With stamps 0, 2^31 and
   2^30 on carriers 0, 1 and 2 the order is cyclic under the pair rule and
   not under the RTL's compare, and with 2^31, 0 and 2^30 the other way
   round. Either way carrier 0 leaves first in both examples, but
   ``CYCLIC`` differs. The specification has to choose one rule.

Counterexamples as testbench cases
----------------------------------

Each case runs in the testbench's ``order`` run, driven from the ports
only. A fragment becomes due in a chosen cycle because its stamp is set
from that cycle under a manual target, and it reaches the delay line well
before. A stall comes from a frame store held full by ``egr_ready`` low,
which egress then drains. In the traces, cycle 0 is the cycle in which
carrier 0's first fragment becomes due and is released, all fragments have
two words unless stated, and the stamps are given as offsets from carrier
0's first one. At the specification's depth of 8 the design must forward
every case in stamp order and lose nothing. The scoreboard checks both.

The stall cases need the frame store at a given level with nothing left in
the merge, then ``fs_ready`` high again in a given cycle. The testbench
sends filler fragments until ``FS_LEVEL`` reads exactly the level, and
starts egress in three neighbouring cycles, one run each, so that one of
them ends the stall in the trace's cycle.

Hold at a fresh last word (``pipeline_no_fresh``)
    Carrier 0 has fragments at 0 and 1, carrier 1 one at 1. Carrier 0's
    first is released in cycle 0 and its second in 3, behind it. Carrier
    1's is released in 1. Carrier 0's payload word arrives in staging and
    leaves in cycle 5, and the header behind it arrives in 6. Without the
    hold, carrier 1 goes in cycle 5 ahead of carrier 0's second fragment.

Hold one cycle later (``pipeline_no_watch``)
    As above with carrier 0's second fragment and carrier 1's at 2. In
    cycle 6 carrier 0's second header has just arrived and carrier 1's is
    in the matrix. Without the watch hold, carrier 1 goes first.

Hold at a fresh second word (``pipeline_no_second``)
    Carrier 0 has fragments at 0 and 3, carrier 1 two at 2. Carrier 1's
    first is chosen in cycle 7, and its payload word and second header both
    arrived at the last two edges when the payload word leaves in cycle 8.
    Without the hold, carrier 0's second fragment goes ahead of carrier 1's
    second.

Hold after an idle choice (``pipeline_no_recheck``)
    Carrier 0 has fragments at 0 and 1, carrier 1 two at 0. Carrier 1's
    first is an idle choice in cycle 7 with its second stamp queued, so the
    matrix of cycle 8 lacks that stamp. Without the hold, carrier 0's
    second fragment goes in cycle 8 ahead of carrier 1's second.

Staging as deep as the loop (``pipeline_depth6``)
    Carrier 0 has four fragments at 0, released in cycles 0, 3, 6 and 9,
    and carrier 1 one at 11. The store is full in cycles 4 to 9, so the
    merge chooses carrier 0's first during the stall and moves it from
    cycle 10. With six words of staging, carrier 0 runs out of credits and
    its fourth header reaches staging one cycle before its third
    fragment's last word leaves in cycle 15, too late for that cycle's
    matrix. The hold does not apply because the last word had been waiting,
    and carrier 1 goes first.

Equal stamps released together (``pipeline_depth6_tie``)
    As above with carrier 1's fragment at 9, released in the same cycle as
    carrier 0's fourth, and the stall in cycles 4 to 7. With six words of
    staging, carrier 1 goes first in cycle 13.

A loop longer than staging (``pipeline_loop7``)
    Carrier 0 has five fragments at 0, released every third cycle from 0,
    and carrier 1 one at 14. In the trace the store is full from cycle 5
    to 11 with carrier 0's first payload word held. The frame store can
    not stall the merge in the cycle after a lone header has moved, so the
    testbench holds the store at 2046 words, carrier 0's first fragment leaves in cycles 4 and 5, and the
    stall lasts from 6 to 11. With 7 stages of loop and 7 words of staging,
    carrier 1 goes ahead of carrier 0's fifth in cycle 18.

A full timestamp queue (``pipeline_queue3``)
    Carrier 0 has one fragment at 0 and carrier 1 four at 0, released in
    cycles 0, 3, 6 and 9. In the trace the store is full from cycle 5, with
    carrier 0's payload word in staging. The testbench gives carrier 0's
    fragment four payload words and holds the store at 2045 words, so the
    merge stalls from cycle 7 after the header and two payload words, while
    carrier 1's four headers fill its staging and queue. Three entries
    overflow in cycle 11.

A cyclic order at exactly half the range
    Carriers 0, 1 and 2 get one fragment each with stamps B, B + 2^31 and
    B + 2^30 while carrier 3's 33-word fragment is held in the merge by a
    full store. They can never be due under one target, so carrier 0's
    becomes due under the present target and two target steps of -2^30
    release the other two. The carriers' windows are cleared by a carrier
    reset first, so that no stamp is an outlier, and their release limit is
    raised to 0x7FFFFFFF so that none is read through. When egress drains
    the store, carrier 3's fragment ends and all three are candidates. The
    testbench expects carrier 0, then 2, then 1, and one count in
    ``CYCLIC``. The design sends them in that order but does not count,
    because its compare puts carrier 0 ahead of carrier 1 at exactly 2^31
    (see the decisions above).

An extra credit (``messages_extra_grant``)
    A top that grants three credits into two words of staging is caught
    when the third credit arrives. The credits run between the top and the
    partitions and are not seen at the ports, so the testbench can not count
    them. A ninth credit would overrun a staging buffer in the stall cases
    and the overflow run and show as a lost or repeated word.
