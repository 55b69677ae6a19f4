Protocol models of the merge
============================

The merge's order and credit protocol is model-checked with two Murphi
models before its RTL is written. ``model/brx_messages.m`` follows the
messages between the carrier partitions and the top, with no notion of
time. ``model/brx_merge_pipeline.m`` follows the merge cycle by cycle, with
the staging buffers, the credit loop, the timestamp queues and the
registered order matrix of the specification (section Staging and merge).
The second model is needed because the ordering fault of the design review
(case R1) only shows with the loop's delay and the staging depth in it.

``make model`` generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on one thread. It runs the configurations
that must pass and a set of faulty ones that must stop on a given error,
and it fails on any other outcome, including a run longer than five
minutes. It runs outside CI. Logs, verifiers and counterexample tables go
to ``build/model/``.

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

The model holds, for each carrier, the partition's release into its
eight-word head buffer, its credit count, the head buffer's read register
and its output register, and in the top the credit path, the eight-word
staging buffer and the timestamp queue. The merge holds its select, its
word count, and the candidate valid bits and the order matrix registered
by the compare stage. One rule is one core cycle, and every register
updates at the same edge. In each cycle the frame store may stall the
merge (a free input standing for ``fs_ready``), and each idle partition may
release a fragment with a chosen stamp.

A released header is written into the head buffer, its first payload word
follows two cycles later (the header lead of the specification, section
Latency), and the other words follow one a cycle while the head buffer has
room. The next fragment may follow the last word at once.

The credit loop has one register for each of the specification's six
stages. A word read from staging in cycle t returns as a refilled word in
cycle t + 6:

===== =========================== ============================================
cycle stage                       state
===== =========================== ============================================
t     (the merge reads staging)   the word leaves for the merge output
t+1   staging read                the top holds the credit
t+2   credit register             ``out_credit`` high
t+3   partition credit count      the count includes it, the head buffer is
                                  read
t+4   head buffer read            the word is in the read register
t+5   partition output register   ``out_valid`` high, staging written at the
                                  end of the cycle
t+6   staging write               the word can be read from staging
===== =========================== ============================================

A header written into a head buffer in cycle r, with a credit at hand, is
in staging and in its queue from r + 4, is in the order matrix from r + 5,
can be chosen in r + 5 and leaves in r + 6.

The compare stage registers, in every cycle, one valid bit per carrier and
the compare of each pair. For the carrier being forwarded the candidate is
queue entry 1, from the cycle after it was chosen until its last word
leaves, and for the others entry 0. The choice is made from these
registers in the cycle in which the last word leaves, or in any cycle while
the merge is idle, and the queue drops the current stamp at the end of that
cycle.

================== ===========================================================
item               size
================== ===========================================================
carriers           2
credit loop        6 cycles
staging, credits   8 words per carrier
head buffer        8 words
timestamp queue    5 entries
timestamps         3 bits, the stamps in play equal or one apart, stored
                   relative to the oldest
fragment length    2 words with up to 5 in play per carrier (run
                   ``pipeline_2word``), or 3 words with up to 4
                   (``pipeline_3word``)
================== ===========================================================

The run stops on any of these:

* a word arrives at a full staging buffer, a credit count above 8, or a
  reset grant and a returned credit in the credit register in one cycle
* a chosen carrier with no header at its staging head, a header inside a
  fragment, or staging that runs dry inside a fragment
* a word that is not the next word of its carrier's chosen fragment, words
  of two fragments interleaved, or a word count that ends a fragment
  elsewhere than on its last word
* a timestamp queue overflow, or a cyclic order
* an ordering fault under the rule below.

The model's order rule works from the cycle r in which a fragment's header
is written into its head buffer. From cycle r + 6 on, no fragment that is
later in the order (a later stamp, or the same stamp on a higher carrier)
may be chosen while it waits, and an idle merge may not leave it waiting.
A fragment released in the same cycle as it or later may never be chosen
ahead of it. In every state the credits of each carrier add up to 8 and the
queue holds exactly the current fragment's stamp and the stamps of the
headers in staging (invariants).

There is no liveness property in this model, because rumur's liveness pass
tripled the run time (449 s for ``pipeline_2word`` in a trial run). A
merge that stops forwarding is caught by the idle rule and by the dry
staging check within six cycles, and a lost credit by the invariant.

Runs
----

The figures are from one run of ``make model`` on the project machine
(rumur 2025.02.02, one thread). Each verifier compiles in about 7 s. The
faulty configurations change the constants named.

===================== ============================== =============== ========= ======
run                   change                         result          states    time
===================== ============================== =============== ========= ======
messages_3word        none                           pass            2,705,508 132 s
messages_2word        2-word fragments               pass            1,671,300 88 s
pipeline_2word        none                           pass            1,114,830 98 s
pipeline_3word        3-word fragments, 4 in play    pass            754,379   59 s
pipeline_depth6       staging 6, tie and idle rules  order fault     891,858   39 s
                      off
pipeline_depth7       staging 7, tie and idle rules  order fault     1,488,939 99 s
                      off
pipeline_depth6_tie   staging 6                      order fault     451,541   21 s
pipeline_queue4       queue of 4 entries             queue overflow  299,183   18 s
pipeline_window4      order held from r + 5          idle merge      673       0 s
messages_extra_grant  3 credits granted at reset     credit beyond   10,234    1 s
                                                     the depth
===================== ============================== =============== ========= ======

All covers were hit in the passing runs. ``make model`` took 608 s in
all.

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
queued. A carrier holds at most five fragments of two words, or four of
three, between release and last word out. The delay line, the release condition, the
target and the time base are replaced by a free release, and the frame
store by a free stall. Reset happens only at the start, and the reset grant
starts in the first cycle out of reset.

Decisions for the specification
-------------------------------

The models needed these choices, which the specification should state:

#. The staging buffer must be at least two words deeper than the credit
   loop. At a loop of six cycles, depths of 6 and 7 both send fragments out
   of order (runs ``pipeline_depth6`` and ``pipeline_depth7``), and 8
   passes.
#. The six stages of the loop are one register each, as in the table above.
   Any extra register in the loop needs one more word of staging.
#. The timestamp queue keeps the current fragment's stamp at its head until
   the last word leaves, so it needs ``DEPTH / 2 + 1`` entries, 5 at a depth
   of 8. Four entries overflow when a stall holds a 2-word fragment's last
   word while four more headers reach staging (run ``pipeline_queue4``).
#. The candidate valid bits are registered with the order matrix, and the
   choice uses those, never the queue counts of the same cycle. The carrier
   being forwarded offers queue entry 1 from the cycle after it was chosen,
   also while its header waits out a stall.
#. A stall stops only the staging read. The compare stage registers in
   every cycle, a choice is made only in a cycle in which a last word
   actually leaves, and an idle merge may choose during a stall, the chosen
   header then waiting.
#. Staging never runs dry inside a fragment, because a fragment's words
   enter the head buffer one a cycle after the header lead. The merge needs
   no idle cycle inside a fragment, and the testbench should flag one.
#. The top grants its eight credits one a cycle in cycles 0 to 7 after
   reset, through the credit register. The first returned credit reaches
   that register in cycle 9 at the earliest, so the two never meet and the
   register needs no adder. A grant that starts later or runs slower would
   need one.
#. Each pair of carriers is compared once (i < j, j first only if
   ``ts_j - ts_i`` is negative as a signed 32-bit number). Two compares per
   pair would both say "first" for stamps exactly 2^31 apart. With one
   compare, stamps exactly 2^31 apart go to the higher carrier.
#. A cyclic order can occur with the candidates on an arc of exactly half
   the range (run ``messages_3word``, cover hit 1,250 times, for example
   stamps 0, 4 and 2 on carriers 0, 1 and 2 with 3-bit stamps). The
   specification's "more than half the timestamp range apart" should read
   "half the timestamp range or more apart".
#. The order that verification can hold the merge to is the model's rule
   above: a fragment whose header entered its head buffer in cycle r is not
   passed by a later one from cycle r + 6 on, nor by one that entered in
   the same cycle or after it. Holding the order from r + 5 fails right
   after reset (run ``pipeline_window4``). The first credit is counted at
   the end of cycle 1, so a header released in cycle 0 is read in cycle 2,
   a cycle later than with a credit at hand, and the idle merge still lacks
   it in cycle 5.

Counterexamples as testbench cases
----------------------------------

Cycle 0 is the first cycle out of reset in every case, a release is the
cycle in which the header is written into the head buffer, and all
fragments have two words. At the specification's depth of 8 the design
must forward the same stimulus in order and lose nothing.

Staging as deep as the loop (``pipeline_depth6``)
    Carrier 0 releases four fragments with equal stamps in cycles 0, 3, 6
    and 9, and carrier 1 one with the same stamp in cycle 10. The frame
    store stalls the merge in cycles 7 and 8. The merge forwards carrier 0's
    first three fragments from cycle 9 to 14. The fourth header waits for a
    credit, is read from the head buffer in cycle 12 and is written into
    staging at the end of cycle 14, the cycle in which the third fragment's
    last word leaves. The merge idles and in cycle 15 chooses carrier 1,
    whose header was written into staging at the end of cycle 13. Carrier
    0's fourth fragment must go first.

Staging one word deeper than the loop (``pipeline_depth7``)
    Carrier 0 releases five fragments with equal stamps in cycles 0, 3, 6, 9
    and 12, and carrier 1 one in cycle 13. The merge stalls in cycles 8 to
    11. Carrier 0's fourth fragment ends in cycle 18, and the fifth header
    is written into staging at the end of cycle 17, one cycle too late for
    the matrix used in cycle 18, which then sends carrier 1.

Equal stamps released together (``pipeline_depth6_tie``)
    Carrier 0 releases fragments with equal stamps in cycles 0, 3, 6 and 9,
    carrier 1 one with the same stamp in cycle 9, and the merge stalls in
    cycle 7. Carrier 0 has no credit in cycle 10, so its fourth header is
    read from the head buffer only in cycle 11, a cycle after carrier 1's.
    Carrier 1's header reaches staging first, carrier 0's lands as its third
    fragment's last word leaves in cycle 13, and the idle merge sends carrier
    1 in cycle 14. Equal stamps released in the same cycle must leave in
    carrier order (the interface document, section Requests that meet).

A full timestamp queue (``pipeline_queue4``)
    Carrier 0 releases fragments in cycles 0, 3, 6, 9 and 12. The first
    header leaves in cycle 7, and the merge stalls from cycle 8 with that
    fragment's last word in staging. In cycle 15 the fifth header reaches
    staging behind three whole fragments, and the queue needs a fifth entry
    besides the current fragment's stamp. The testbench should hold the
    merge with a full frame store in the middle of a stream of 2-word
    fragments and check that nothing is lost or reordered.

An extra credit (``messages_extra_grant``)
    A top that grants three credits into two words of staging is caught when
    the third credit arrives. The testbench should count exactly eight
    ``out_credit`` pulses to each partition in the first eight cycles out of
    reset, and check that credits given minus words received never exceeds
    eight.

A cyclic order at exactly half the range (``messages_3word``, cover)
    With candidates 0, 2^31 and 2^30 on carriers 0, 1 and 2, the pair
    compares give carrier 1 before 0, 0 before 2 and 2 before 1. The merge
    must send carrier 0 and count one in ``CYCLIC``. This case is hard to
    reach from the ports, so it needs the compare stage driven directly.
