Bonding receiver specification
==============================

The receiver ``brx`` takes fragments from four demodulators over
source-synchronous carrier ports, holds each carrier in a delay line until
its fragments are due, merges the four streams in timestamp order, buffers
the result in a frame store and hands packets to the packet switch. It is
built in IHP SG13G2 at two levels: the carrier partition ``brx_carrier``,
hardened once and placed four times as ``u_carrier0`` to ``u_carrier3``,
and the top, which holds the time base, the release target, the merge, the
frame store, the egress and the register port. Ports and registers are in
the interface document. This page says what the design does.

Fragments
---------

A carrier sends fragments. A fragment is one header word followed by 1 to
32 payload words. A word has 64 bits and crosses the carrier port as four
16-bit beats, bits 63:48 first. ``rx_frame`` is high on the first beat of a
header and low on every other beat. Every rising edge of ``rx_clk`` carries
one beat, so a demodulator with nothing to send stops its forwarded clock
between beats. The beat rate is therefore at most the rate of ``rx_clk``,
100 MHz. Because the clock may stop right after the last beat of a
fragment, the FIFO writes the captured beat on the falling edge of the same
cycle.

======= ============ =====================================================
bits    field        meaning
======= ============ =====================================================
63:32   timestamp    far-end time of the fragment, in core cycles, wrapped
31:27   length       payload words minus one (0 to 31)
26      eop          the fragment ends its packet
25:23   last_bytes   valid bytes of the last payload word minus one
22      sop          the fragment starts its packet
21:16   index        fragment number within its packet, 0 for the first
15:8    reserved     sent as zero, not checked
7:0     crc          CRC-8 of bits 63:8, polynomial 0x07, initial value 0
======= ============ =====================================================

The CRC is computed over bits 63 down to 8, most significant bit first,
with no reflection and no final XOR. Byte i of a word is bits 8i+7:8i, and
the valid bytes of the last word are bytes 0 to ``last_bytes``.

A packet is one or more fragments with consecutive indices, the first with
``sop`` and the last with ``eop``. A single-fragment packet has both. The
fragments of one packet may arrive on different carriers. The far end
numbers fragments so that timestamp order is packet order.

Rates
~~~~~

A carrier at 100 MHz delivers 25 M words/s. The core runs at 117.5 MHz, so
four carriers at full rate fill 85.1% of the merge's cycles. The merge moves
one word per cycle and switches between the carriers' fragments with no
idle cycle while several carriers have fragments waiting, because a
fragment has at least two words and one idle cycle per fragment would need
127.7% of the cycles.

Carrier partition
-----------------

Capture and crossing
~~~~~~~~~~~~~~~~~~~~

The 17 carrier inputs are captured on the rising edge of ``rx_clk`` by
flops at the pins. Each beat (data and frame bit) is written on the
following falling edge into an eight-entry asynchronous FIFO whose Gray
pointers cross through two-flop synchronizers. A beat is written only if
its rising edge found the FIFO's write side out of reset: an arming flop on
the rising edge, cleared with the write side, is set by the first edge
after the release and enables the write. The core side reads one beat per cycle whenever the FIFO is
not empty. At 100 MHz against 117.5 MHz the FIFO never fills in normal
operation. If it is full, the beat is lost, and the write side then stores
nothing until the next beat with the frame bit set. The fragment that lost
beats is caught by the gearbox or the header check (``CUT_SHORT`` once the
next header arrives). The full flag sees the core side two carrier clock
edges late, and the carrier clock stops between fragments, so after an
overflow the next fragment's first beats can be lost as well. That
fragment then loses its header and is never seen, which no counter shows,
but none of its words are joined to another fragment.

Gearbox and header check
~~~~~~~~~~~~~~~~~~~~~~~~

Four beats make a word. A beat with the frame bit set starts a header and
realigns the gearbox. Beats without the frame bit while no fragment is open
are discarded. The header is checked as soon as its fourth beat is in:

* a CRC error drops the fragment and counts ``CRC_ERRORS``;
* a fragment followed by beats without a strobe, after its last payload
  word, has more words than its length field says. The extra beats are
  discarded up to the next strobe and ``LENGTH_ERRORS`` counts one error
  for each such run. The fragment itself is kept;
* a header that arrives before the previous fragment's last word drops the
  previous fragment (``CUT_SHORT``), and the new header is checked normally.

A strobe before a header's fourth beat discards the partial header without
a count. After a dropped header the gearbox waits for the next strobe.
Extra beats behind a dropped fragment are discarded without a count.

Tracker
~~~~~~~

The tracker estimates how long a carrier's fragments take from the far
end, in core cycles. A sample tick occurs every ``SAMPLE_INTERVAL`` core
cycles. The first good header after a tick gives one delay sample
``s = tb_time - timestamp`` (32 bits, wrapped), taken in the cycle in which
the header leaves the header check. At most one sample is taken per tick.

The history holds the last ``HISTORY_DEPTH`` accepted samples. The depth
may lie between 8 and 32 with no effect on throughput, and sets the
partition's size more than anything else. We use 12, which gives 14,918
cells at the first synthesis against the planned 15,000 (8 gave 14,651 and
16 gave 15,345, counted without buffers and ties). The window maximum
and minimum are computed relative to the newest sample, as signed 32-bit
differences, so a wrap of the samples inside the window does no harm. For
example, samples from 0xFFFFFFFE to 0x00000003 give a maximum of
0x00000003. ``RATE`` is the newest sample minus the oldest one.

``WORD_PERIOD`` is the number of core cycles between the first and the
ninth of nine consecutive payload or header words of one fragment, measured
on every fragment with a good CRC and eight payload words or more, from
its header to its eighth payload word. At 100 MHz it is about 37.6 and at
50 MHz about 75.2. Its reset value is 38, and a carrier reset keeps it.
``dly_max`` is the window maximum plus the time that a 33-word fragment
needs at that rate, ``4 * WORD_PERIOD + WORD_PERIOD / 8`` rounded down,
because a fragment can leave only once its last word is in the delay line.

Acquisition
    While ``dly_valid`` is low, a sample is accepted only if it lies within
    ``SAMPLE_LIMIT`` of the previous sample taken. ``ACQUIRE_COUNT``
    consecutive samples that agree in this way fill the history with those
    samples and set ``dly_valid``. A sample that disagrees restarts the
    count with itself as the first. One corrupted timestamp can therefore
    not set ``dly_valid`` on its own.

Tracking
    While ``dly_valid`` is high, a header whose sample lies more than
    ``SAMPLE_LIMIT`` below the window minimum or above the window maximum
    is dropped with its fragment, counted in ``OUTLIERS``, and gives no
    sample. Every header is checked this way, not only the one that gives
    the tick's sample. A real step of the delay therefore drops the
    carrier's traffic until the timeout clears the history and the carrier
    acquires again.

Timeout
    When ``SAMPLE_TIMEOUT`` ticks pass with no accepted sample, the history
    and ``dly_valid`` are cleared. It also restarts an acquisition in
    progress. A carrier that stops can therefore not hold the target up.

The carrier's reset (``rx_rst_n``, seen through its synchronizer) also
clears the history and ``dly_valid``. While a carrier acquires,
``DLY_MAX``, ``WINDOW_MIN`` and ``RATE`` show the newest agreeing samples
taken so far, and a disagreeing sample starts them again from itself.
After the history is cleared they read 0 until the next sample is
published. ``dly_valid`` rises when the first window is published, a few tens
of cycles after the header that completed the acquisition.

Delay line
~~~~~~~~~~

The delay line holds 1024 words in two 512x64 SRAMs, interleaved on address
bit 0. It is a circular buffer of whole fragments (header and payload).
Words are written as they arrive. A fragment's words become visible to the
read side only when its last word is written, so a dropped fragment leaves
nothing behind. At its header, a fragment that does not fit in the free
space (its length plus one word) is dropped whole and counted in
``LINE_FULL``. ``LINE_LEVEL`` and the free space count the words in the
SRAMs, not a header held in the release register.

The line therefore covers (1024 - 33) words, which is 39.6 us at full rate,
less the guard. Reads have priority over writes. A write that meets a read
of its bank waits in a two-word write buffer.

Release
~~~~~~~

The header at the head of the line is read into the release register. Its
fragment is due when ``tb_time - timestamp - dly_target`` is not negative
(signed 32-bit) and ``dly_target_valid`` is high. A due fragment's words
stream into the head buffer at one word per cycle, while the buffer has
room, and a fragment that is already due follows the previous fragment's
last word with no idle cycle. A fragment whose release condition holds in
the first cycle that its header is in the release register counts in
``LATE``.

A fragment whose wait ``timestamp + dly_target - tb_time`` is more than
``RELEASE_LIMIT`` cycles, while ``dly_target_valid`` is high, is read
through and discarded (``HEAD_DROPS``). This catches a corrupted timestamp
that the tracker could not judge, for example the first header after the
history was cleared, which would otherwise wait for seconds and fill the
line.

Head buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

The head buffer holds eight words. One word leaves on ``out_*`` for each
credit, in the cycle after the credit counter allows it, with ``out_sof``
high on a header. Credits start at zero after reset and are granted by the
top once its own logic is out of reset.

Registers
~~~~~~~~~

The register bus is a one-cycle request. ``reg_ack`` follows two cycles
after ``reg_req`` at the partition pins, with ``reg_rdata``, which holds
until the next request. Partition registers are listed in the interface
document.

Top
---

Time base and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

``tb_time`` is a 32-bit count of core cycles since the release of core
reset. It is sent to every partition through two registers of equal depth,
and ``dly_target`` and ``dly_target_valid`` travel in the same registers, so
every carrier applies a new target in the same cycle.

Release target
~~~~~~~~~~~~~~

In manual mode (``CONTROL`` bit 0 low) the target is ``TARGET_MANUAL`` and
is always valid. In automatic mode it is computed from the enabled carriers
(``CONTROL`` bits 7:4) in a registered pipeline of at most eight cycles:

* All enabled carriers have ``dly_valid``: the target is the wrapped
  maximum of their ``dly_max`` plus ``GUARD``.
* Some enabled carriers have ``dly_valid`` and some do not: the target is
  the later, under wrap (a signed 32-bit difference), of that value and
  the wrapped minimum of the valid carriers' ``dly_max`` plus
  ``HOLD_SPAN`` plus ``GUARD``. A carrier that returns after a quiet
  period with a ``dly_max`` up to ``HOLD_SPAN`` above the smallest valid
  one is then still in order. Its ``dly_max`` holds the allowance for its
  own word period, so a slower carrier is that much further behind.
* No enabled carrier has ``dly_valid``: the target holds its last value,
  and is not valid if it was never computed since reset. Partitions
  release nothing while the target is not valid. With no carrier enabled,
  the target holds as in this case.

Wrapped maximum and minimum are taken relative to the valid ``dly_max`` of
the lowest-numbered carrier. The target is held in the register
``TARGET`` and its validity in ``CARRIER_STATE`` bit 4.

Staging and merge
~~~~~~~~~~~~~~~~~

Each carrier has a staging buffer of eight words beside the merge, and
eight credits. The credit round trip is six cycles (staging read, credit
register, partition credit count, head buffer read, partition output
register, staging write). The staging buffer is two words deeper than that
loop, so the next header of the carrier being forwarded arrives in time for
the compare stage. A queue beside each buffer holds the timestamps of the
headers that the buffer holds.

A compare stage registers the six wrapped comparisons between the
carriers' candidate timestamps as an order matrix, ties going to the lower
carrier number. For the carrier being forwarded, the candidate is the
header behind its current fragment. The choice is made in the cycle in
which the current fragment's last word leaves, and needs only the matrix,
the valid bits, a one-hot select and the head update. If the order is
cyclic, which can happen only when candidates lie half the timestamp
range apart or more, the lowest-numbered valid carrier goes first and
``CYCLIC`` counts it. Each pair is compared once: carrier j goes before a
lower carrier i only when ``ts_j - ts_i`` is negative as a signed 32-bit
number.

A fragment is forwarded whole, header first, one word per cycle. The merge
stalls once the frame store holds 2047 words (``MERGE_STALLS``). A word
that it has already moved still fills the 2048th place, so ``FS_LEVEL``
reads 2047 or 2048 while it stalls.

The choice is made in the cycle in which the current fragment's last word
leaves, or at once when the merge is idle. After an idle choice the header
moves in the same cycle, which the latency count needs. The staging depth
covers the credit loop only while the forwarded carrier's staging is
backlogged. When a partition releases two due fragments back to back into
empty staging, the second header lands one cycle after the last word of the
first. The merge therefore holds its choice, for at most two cycles, while
the carrier it has just forwarded may still have a header behind its last
word that is not yet in the order matrix. This costs one idle cycle after
each fragment while the merge forwards one carrier alone as fast as its
words arrive, so such a carrier moves fragments of n words, header
included, at no less than n words in n + 1 cycles. With several carriers
backlogged there is none.

Frame store
~~~~~~~~~~~

The frame store holds 2048 words in four 512x64 SRAMs, interleaved on
address bits 1:0, as a circular buffer. Headers are stored with their
payload. A write and an egress read of one bank in the same cycle let the
write go first.

Egress
~~~~~~

Egress reads headers to learn the length, ``eop``, ``sop``, ``index`` and
``last_bytes``, and sends payload words only. ``egr_last`` marks the last
word of a packet, and ``egr_keep`` is all ones except on that word.

Egress checks the fragment sequence. It expects a fragment with ``sop`` and
index 0 after the end of a packet, and index n + 1 with ``sop`` low after
fragment n of an open packet. On a gap:

* In an open packet, egress first sends an abort word (``egr_last`` high,
  ``egr_keep`` and ``egr_data`` zero) and counts ``ABORTED``.
* The fragment that showed the gap is then sent if it has ``sop`` and
  index 0, which starts a new packet. Otherwise it and every following
  fragment up to the next one with ``sop`` and index 0 are discarded and
  counted in ``DISCARDED``.

For example, with packet A in fragments A1 and A2 and packet B in B1, a lost
A2 gives A1's payload, the abort word, then B1's payload with ``egr_last``.

Egress records in the flag ``EGRESS_HELD`` whether the packet switch has
held a word off since the flag was last cleared by a write or a core
reset. The flag shows a hold-off even when the frame store has drained
again by the time software looks, and the interface document gives its
rules.

Latency
~~~~~~~

A payload word passes SRAM read, read capture, head buffer, partition
output register, staging, merge output register, frame-store write,
frame-store read, read capture and egress register, which is 10 cycles from
the delay-line read. The header leaves the release register two cycles
ahead of its first payload word, which hides the cycle of the order matrix.
The limit is 11 cycles, so the data path from a partition to the merge has
no spine register.

Seen from the ports, with no contention and egress ready, the first
payload word of a fragment is valid on ``egr_data`` no later than 18 core
cycles after the first cycle in which its release condition holds with
``tb_time`` taken as the number of ``core_clk`` rising edges since
``core_rst_n`` was first sampled high.

Register port
~~~~~~~~~~~~~

The register port runs a four-phase request and acknowledge on
``cfg_clk``. The ``cfg_clk`` side passes a request on at the first rising
edge of ``cfg_clk`` at which ``cfg_req`` is high. A request crosses to ``core_clk`` through one handshake, with
address, write data and write enable held, and the read data held on the
way back. The core side takes the request in the first core cycle in which
it sees it through its synchronizer, two flip-flops on ``core_clk`` that a
core reset clears, and captures the held fields. A top
register is read or written in the next cycle, which we call the access
cycle, and a partition access is passed on in that cycle over a core-side
register bus that reaches the partitions. A read of a top register returns
the value that the register holds at the start of its access cycle, so an
event in the access cycle itself is seen only by a later read. A request
waits while the core is in reset. ``STATUS`` is answered on the ``cfg_clk``
side at once. The read data that the core side holds for the handshake has
no reset, so a core reset during a read can not complete it with cleared
data.

Clocks
------

========== ========= ================================================
clock      frequency source
========== ========= ================================================
core_clk   117.5 MHz clock pad, west end
rx_clkN    100 MHz   forwarded by carrier N's demodulator, south edge
cfg_clk    50 MHz    control processor, west end
scan_clk   25 MHz    the ``core_clk`` port in shift mode
========== ========= ================================================

The carrier clocks and ``cfg_clk`` are asynchronous to each other and to
``core_clk``. Every crossing is listed below.

============ ============== ==============================================
from         to             scheme
============ ============== ==============================================
rx_clkN      core_clk       asynchronous FIFO, Gray pointers synchronized
cfg_clk      core_clk       four-phase handshake, request synchronized,
                            address and data held
core_clk     cfg_clk        acknowledge synchronized, read data held
core_clk     rx_clkN        FIFO write side's reset release, bounded to
                            4 ns, which steps the Gray pointer or leaves it,
                            and the same release into the arming flop,
                            which arms the write at that edge or the next
resets       every domain   reset synchronizers
============ ============== ==============================================

Resets
------

Every reset is asserted asynchronously and released synchronously in its
own domain. ``core_rst_n`` is synchronized once at the west end and then
pipelined at equal depth to the top's logic and to every partition, so all
core flops leave reset in the same cycle. In a partition it enters a local
reset stage that asserts at once, even with ``core_clk`` stopped.

No port accepts a transfer while the logic behind it is in reset:
``cfg_ack`` stays low during ``cfg_rst_n``, a carrier's beats are discarded
during its ``rx_rst_n`` and during core reset, and egress holds
``egr_valid`` low during core reset.

============== =============================================== =========================
reset          what it clears                                   minimum length
============== =============================================== =========================
core_rst_n     every core flop, delay lines, frame store,       16 ``core_clk`` cycles,
               staging, credits, the time base, both sides of    4 cycles of every running
               each carrier FIFO, the core side of the           ``rx_clk`` and 4
               register handshake                                ``cfg_clk`` cycles
rx_rst_nN      carrier N's FIFO (both sides), its               4 ``rx_clkN`` and
               gearbox, and its tracker history and             16 ``core_clk`` cycles
               ``dly_valid``
cfg_rst_n      the ``cfg_clk`` side of the register port        4 ``cfg_clk`` and
                                                                16 ``core_clk`` cycles
============== =============================================== =========================

A beat whose rising edge of ``rx_clkN`` comes while ``rx_rst_nN`` or
``core_rst_n`` is low is never stored, however slow the carrier clock or
late the falling edge that follows. A carrier needs no clock edge after a
release. It stores every beat whose
rising edge of ``rx_clkN`` comes at or after the eighth rising edge of
``core_clk`` after ``core_rst_n`` rises and at or after the fifth after
``rx_rst_nN`` rises, so a demodulator may start a fragment on that edge
with its clock stopped since the reset. After ``core_rst_n`` the release
passes six flops (the top's two-flop synchronizer, the partition's copy in
the reset pipeline, the partition's local stage and the FIFO's two-flop
synchronizer), and after ``rx_rst_nN`` the FIFO's synchronizer alone. The
counts also cover the release bounds given under reset timing. A beat
between the release and that edge may be stored or lost.

A reset of one domain alone:

* ``rx_rst_nN``: the carrier's partial fragment is dropped and counted in
  ``RESET_DROPS``. Whole fragments already in the delay line are released as
  usual. A beat captured at least 4 ``rx_clkN`` and 12 ``core_clk`` cycles
  before ``rx_rst_nN`` falls has reached the delay path: a fragment whose
  last beat is that early is in the delay line, and one whose header is
  that early is the partial fragment. Beats closer to the reset may be lost
  with it. The carrier leaves the target until it acquires again.
* ``core_rst_n``: all traffic in the core and the delay lines is lost.
  Carriers start again at their next strobe. A register access in flight
  behaves as the interface document says.
* ``cfg_rst_n``: an access in flight on the ``cfg_clk`` side is abandoned.
  The core side completes it and drops its acknowledge when it sees the
  request low. The core keeps running.

Reset timing
~~~~~~~~~~~~

A reset port has no clock of its own, so it is timed as a bound from the
port to every clear or synchronizer input that it reaches, with no hold
check. The release is retimed in each domain and needs nothing more. In
functional mode the bounds are as follows.

================== ================================================ ======== ======== =========
reset              reaches                                          bound    top      partition
================== ================================================ ======== ======== =========
``core_rst_n``     the top's reset synchronizer, its two top stages 8.51 ns  8.51 ns  none
                   and the four partition copies
``cfg_rst_n``      the ``cfg_clk`` reset synchronizer                20 ns    20 ns    none
``rx_rst_nN``      partition N's FIFO and carrier-reset             14 ns    10 ns    4 ns
                   synchronizers
``rx_rst_nN``      its ``STATUS`` flag synchronizer (``cfg_clk``)    10 ns    10 ns    none
================== ================================================ ======== ======== =========

``core_rst_n`` and ``cfg_rst_n`` get one period of the fastest clock that
they clear. A partition's own ``core_rst_n`` pin is driven by the
partition's copy in the top's reset pipeline, so it is an ordinary core
input there, with 5.0 ns for the top and the rest of the cycle for the
partition.

Both sides of the carrier FIFO leave reset together from one synchronizer
on ``core_clk``. Its write side runs on ``rx_clkN``, so a carrier edge can
meet the release, and the write pointer is held in Gray code alone so that
such an edge either steps it or leaves it. The same release clears the
arming flop, which a rising edge that meets it sets at once or at the next
edge. The flop has the rest of the half cycle, up to the falling edge that
writes, to settle, and the beat on that edge lies before the fifth edge
above, where it may be stored or lost. The 14 ns from ``rx_rst_nN``
(10 ns up to the partition pin, 4 ns behind it) keeps the release within
two core cycles, which sets the fifth edge above. Flat timing checks the
14 ns through the pin.

In shift mode ``scan_mode`` holds every synchronized reset inactive, so a
reset port reaches only the synchronizer flops' own clears. Those flops are
scan cells, and an assertion would clear part of a chain, so the tester
must hold every reset port inactive through a shift. A reset that it
changes at a rising edge of ``scan_clk`` must settle at every clear before
the next edge that clocks it.

================== ================================================ ======== ======== =========
reset              reaches in shift mode                            bound    top      partition
================== ================================================ ======== ======== =========
``core_rst_n``     the clears of the top's reset pipeline           40 ns    40 ns    none
``cfg_rst_n``      the clears of the ``cfg_clk`` reset synchronizer  40 ns    40 ns    none
``rx_rst_nN``      partition N's two synchronizers and its          20 ns    16 ns    4 ns
                   ``STATUS`` flag synchronizer
================== ================================================ ======== ======== =========

Every reset port reaches only registers on the rising edge, which gives
``core_rst_n`` and ``cfg_rst_n`` the whole 40 ns cycle. A carrier reset is
held to half of it, so that the partition keeps its functional 4 ns behind
the pin, where the wire is the same in both modes, and the top gets 16 ns. A partition's ``core_rst_n`` pin is
held high by ``scan_mode`` at the top and is not a reset during a shift.

Test
----

In shift mode the tester drives ``core_clk`` at 25 MHz as ``scan_clk``.
``scan_mode`` selects it at the ``rx_clk`` and ``cfg_clk`` muxes and holds
every internal reset inactive, and ``scan_en`` enables every clock gate.
Each partition has four chains and the top has four, each within 10% of the
others' length, with lockup latches where a chain passes from one clock
tree to another. No chain ends on a synchronizer's first stage.
``scan_mode`` and ``scan_en`` stay static through a shift and pass through
no chain cell.

Layout revisions
----------------

The top has been revised in metal only. Layout revision 1 was released as
brx-1.0 and brx-1.1. Layout revision 2 adds the register ``EGRESS_HELD``
to the top and changes the value of ``ID``. The carrier partition is the
same in both revisions. The interface document says how software tells the
two apart.

The flip-flop of ``EGRESS_HELD`` is a spare scan cell, stitched into top
chain 16 (``scan_in[16]`` to ``scan_out[16]``) just ahead of the
``TARGET_MANUAL`` bit 0 register. That chain is one cell longer in
revision 2 than in revision 1, so shift patterns of revision 1 do not
apply to it.

brx-2.0 is a derivative of brx-1.2 in a smaller outline. It has revision
2's function, ports and registers, and a layout of its own, built from the
RTL with its scan chains stitched afresh, so neither revision's shift
patterns apply to it. The low byte of ``ID`` counts revisions of the
register map (1 in brx-1.0 and brx-1.1, 2 from ``EGRESS_HELD`` on), not
layouts, so brx-2.0 reads ``0x42525802`` as brx-1.2 does.
