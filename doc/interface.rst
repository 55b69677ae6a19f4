Interface of the bonding receiver
=================================

This page gives what is seen at the ports of ``brx`` and of its carrier
partition ``brx_carrier``, the register map, and the outcome wherever two
requests can meet on one address or resource. Units and rules that the
ports depend on are in the specification (fragment format, release rule,
resets).

Top ports
---------

=================== ===== ============ ======= ===========================================
port                dir   width        clock   function
=================== ===== ============ ======= ===========================================
``core_clk``        in    1                    core clock, 117.5 MHz; ``scan_clk`` in shift
``core_rst_n``      in    1            async   core reset, active low
``cfg_clk``         in    1                    register port clock, 50 MHz
``cfg_rst_n``       in    1            async   register port reset, active low
``rx_clkN``         in    1                    forwarded clock of carrier N, up to 100 MHz
``rx_rst_nN``       in    1            async   reset of carrier N, active low
``rx_dataN``        in    16           rx_clkN beat of carrier N
``rx_frameN``       in    1            rx_clkN high on the first beat of a header
``egr_valid``       out   1            core    egress word valid
``egr_ready``       in    1            core    packet switch accepts the word
``egr_data``        out   64           core    payload word
``egr_keep``        out   8            core    valid bytes, all ones except on the last word
``egr_last``        out   1            core    last word of a packet
``cfg_req``         in    1            cfg     request, four-phase
``cfg_we``          in    1            cfg     write when high
``cfg_addr``        in    12           cfg     word address
``cfg_wdata``       in    32           cfg     write data
``cfg_ack``         out   1            cfg     acknowledge, four-phase
``cfg_rdata``       out   32           cfg     read data, valid while ``cfg_ack`` is high
``scan_mode``       in    1            static  test mode: test clock selected, resets held off
``scan_en``         in    1            static  shift enable
``scan_in``         in    20           scan    chain inputs; 4N to 4N+3 for partition N, 16 to 19 top
``scan_out``        out   20           scan    chain outputs, numbered as ``scan_in``
=================== ===== ============ ======= ===========================================

N runs from 0 to 3. Every output is driven from a register. ``scan_out`` is
tied low in the RTL and driven by the chains once they are stitched.

Partition ports
---------------

All partition ports are on ``core_clk`` except the carrier group. Every one
of them is registered at the partition boundary except the carrier group,
``core_clk``, ``core_rst_n``, ``scan_mode`` and ``scan_en``.

======================== ===== ===== ==============================================
port                     dir   width function
======================== ===== ===== ==============================================
``rx_clk``               in    1     forwarded carrier clock
``rx_rst_n``             in    1     carrier reset, asynchronous
``rx_data``              in    16    carrier beat
``rx_frame``             in    1     header strobe
``out_valid``            out   1     a word is on ``out_data``
``out_sof``              out   1     the word is a fragment header
``out_data``             out   64    header or payload word
``out_credit``           in    1     one credit returned for one word
``tb_time``              in    32    time base
``dly_target``           in    32    release target
``dly_target_valid``     in    1     the target may be used for release
``dly_max``              out   32    window maximum plus transfer allowance
``dly_valid``            out   1     ``dly_max`` may enter the target
``reg_req``              in    1     register request, one cycle
``reg_we``               in    1     write when high
``reg_addr``             in    8     register address
``reg_wdata``            in    32    write data
``reg_ack``              out   1     one cycle, with ``reg_rdata`` for a read
``reg_rdata``            out   32    read data
``core_clk``             in    1     core clock, ``scan_clk`` in shift
``core_rst_n``           in    1     core reset from the top's reset pipeline
``scan_mode``            in    1     test mode
``scan_en``              in    1     shift enable
``scan_in``              in    4     chain inputs
``scan_out``             out   4     chain outputs
======================== ===== ===== ==============================================

``dly_target_valid`` was added to the release group by the design review
(see the review table, case S2).

Egress protocol
---------------

A word is transferred in a cycle in which ``egr_valid`` and ``egr_ready``
are both high. While ``egr_valid`` is high and ``egr_ready`` low, the
outputs hold. ``egr_valid`` never waits for ``egr_ready``. Only payload
words are sent. ``egr_keep`` is ``8'hFF`` on every word except the last of
a packet, where bit i is set for each valid byte i (byte 0 is
``egr_data[7:0]``). A packet that the receiver must abort because a
fragment of it was lost ends with an extra word that has ``egr_last`` high,
``egr_keep`` equal to zero and ``egr_data`` equal to zero. A normal last
word always has at least one bit of ``egr_keep`` set, so the switch can tell
the two apart.

Register port protocol
----------------------

The control processor raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable. The receiver performs the access and raises
``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
The processor then lowers ``cfg_req``, and the receiver lowers ``cfg_ack``.
A new request may start only once ``cfg_ack`` is low. Address, data and
write enable must stay stable from the rise of ``cfg_req`` to the rise of
``cfg_ack``.

Addresses are word addresses. The status register at ``0x000`` is answered
on the ``cfg_clk`` side, at once and also while the core is in reset. Every
other access crosses to ``core_clk`` and waits while the core is in reset.
An unused address reads as zero and ignores writes, and is acknowledged
like any other.

========== ======================================
address    region
========== ======================================
``0x000``  status, on the ``cfg_clk`` side
``0x001``  top registers, up to ``0x0FF``
``0x1nn``  carrier 0, partition register ``nn``
``0x2nn``  carrier 1
``0x3nn``  carrier 2
``0x4nn``  carrier 3
others     read as zero
========== ======================================

Top registers
-------------

Counters count up, stop at ``0xFFFFFFFF``, and are cleared by a write of
any value. A flag is a single bit 0, set by its event and cleared by a
write of any value, and its bits 31:1 read 0. Every RW setting except
``CONTROL`` holds all 32 bits written.

======= ================= ==== ============ =================================================
address name              type reset        function
======= ================= ==== ============ =================================================
0x000   STATUS            RO   see below    bit 0 core in reset; bits 4:1 carrier N's
                                            ``rx_rst_nN`` asserted; bit 5 always 1
0x001   ID                RO   0x42525802   identification
0x002   CONTROL           RW   0x000000F1   bit 0 automatic target; bits 7:4 carriers that
                                            set the automatic target
0x003   GUARD             RW   16           cycles added to the automatic target
0x004   TARGET_MANUAL     RW   0            target in manual mode
0x005   HOLD_SPAN         RW   4096         span held for a carrier without ``dly_valid``
0x006   TARGET            RO   0            ``dly_target`` as broadcast
0x007   TIME              RO   0            ``tb_time`` as broadcast
0x008   CARRIER_STATE     RO   0            bits 3:0 ``dly_valid``; bit 4 target valid
0x009   FS_LEVEL          RO   0            words held in the frame store
0x00A   FRAGMENTS         CNT  0            fragments forwarded by the merge
0x00B   PACKETS           CNT  0            packets completed on egress, each counted in
                                            the second cycle after its last word is
                                            transferred
0x00C   CYCLIC            CNT  0            merge choices made with a cyclic order
0x00D   ABORTED           CNT  0            packets aborted on a fragment gap
0x00E   DISCARDED         CNT  0            fragments discarded after a gap
0x00F   MERGE_STALLS      CNT  0            cycles the merge waited for the frame store
0x010   EGRESS_HELD       FLAG 0            bit 0 a word has waited for ``egr_ready``
======= ================= ==== ============ =================================================

In ``CONTROL``, bits 7:4 choose the carriers that set the automatic
target. Every carrier's traffic is delivered whatever its bit.

``EGRESS_HELD`` is set in every core cycle in which egress offers a word
(``egr_valid`` high) and the packet switch holds ``egr_ready`` low. A read
returns 1 if egress was held off in at least one cycle from the access cycle
of the last write to the flag, or from the end of the last core reset if no
write has followed it, up to the cycle before the read's own access cycle,
and 0 otherwise. The specification's section "Register port" defines the
access cycle.

The low byte of ``ID`` counts revisions of the register map. It is 1 in
layout revision 1 (brx-1.0 and brx-1.1) and 2 from layout revision 2 on
(brx-1.2 and the compact derivative brx-2.0), and the upper three bytes are
always ``0x425258``. Layout revision 1 has no register at ``0x010``, so
it reads 0 there and ignores a write, as at any unused address. Software
tells the two register maps apart by ``ID`` alone, and reads it before it
relies on ``EGRESS_HELD``. A read of ``0x010`` can not tell them apart,
because revision 2 also reads 0 there while the flag is clear.

Software can not tell brx-2.0 from brx-1.2 by ``ID`` or by any other
register, since both have the same register map. The chip's own
identification tells the two products apart.

Partition registers
-------------------

Every RW setting holds all 32 bits written. ``SAMPLE_LIMIT`` and
``RELEASE_LIMIT`` are unsigned. ``SAMPLE_TIMEOUT`` and ``ACQUIRE_COUNT`` of
0 act as 1.

======= ================= ==== ============ =================================================
address name              type reset        function
======= ================= ==== ============ =================================================
0x00    SAMPLE_INTERVAL   RW   1024         core cycles between sample ticks (at least 16)
0x01    SAMPLE_TIMEOUT    RW   16           ticks without a sample before the history clears
0x02    SAMPLE_LIMIT      RW   64           accepted distance of a sample from the window
0x03    RELEASE_LIMIT     RW   8192         longest wait accepted at the delay line's head
0x04    ACQUIRE_COUNT     RW   3            agreeing samples that set ``dly_valid``
0x05    DLY_MAX           RO   0            ``dly_max``
0x06    WINDOW_MIN        RO   0            smallest sample in the window
0x07    RATE              RO   0            newest sample minus oldest, signed
0x08    WORD_PERIOD       RO   38           core cycles from a header to its 8th payload word
0x09    LINE_LEVEL        RO   0            words held in the delay line
0x0A    STATE             RO   0            bit 0 ``dly_valid``; bit 1 carrier in reset;
                                            bit 2 a fragment waits in the release register
                                            for a valid target
0x10    FRAGMENTS         CNT  0            fragments written to the delay line
0x11    CRC_ERRORS        CNT  0            headers dropped for their CRC
0x12    LENGTH_ERRORS     CNT  0            runs of beats beyond a fragment's length
0x13    CUT_SHORT         CNT  0            fragments cut short by a new strobe
0x14    OUTLIERS          CNT  0            headers dropped by the sample limit
0x15    LINE_FULL         CNT  0            fragments dropped because the line was full
0x16    LATE              CNT  0            fragments already due at the release register
0x17    HEAD_DROPS        CNT  0            fragments dropped by the release limit
0x18    RESET_DROPS       CNT  0            partial fragments dropped by a carrier reset
======= ================= ==== ============ =================================================

Requests that meet
------------------

Two carriers with equal timestamps
    The lower carrier number is forwarded first. Equal timestamps released
    in the same cycle leave in carrier order, with no other fragment
    between them unless its timestamp is smaller.

A register write and a counter update in the same cycle
    The write takes effect and the event is counted after it, so the counter
    reads 1 afterwards. A write to a read-only register is ignored.

A write to ``EGRESS_HELD`` and a hold-off in the same cycle
    As for a counter, the write takes effect and the hold-off sets the flag
    after it, so the flag stays set and a read after the write returns 1.
    While the switch holds egress off without a break, a write can therefore
    not clear the flag.

A read of ``EGRESS_HELD`` during a hold-off
    The read returns the flag as it stands at the start of its access cycle.
    A hold-off that began in an earlier cycle reads 1, and one that begins
    in the access cycle itself is first seen by the next read. What egress
    does after the access cycle, while the acknowledge crosses back, does
    not change the value returned.

A write to a setting while it is in use
    The new value applies from the next core cycle. A new
    ``SAMPLE_INTERVAL`` restarts the tick counter.

A read in the first cycle after a reset ends
    The core side accepts a request from the first cycle in which its reset
    pipeline has released, and returns reset values. A request that arrives
    earlier waits for that cycle. A register read of a partition register
    in that cycle returns its reset value. A read of ``EGRESS_HELD`` in
    that cycle after a core reset returns 0. ``CONTROL`` has returned to
    automatic mode, and the target is not valid until a carrier has
    acquired, so no fragment has been released and egress has offered no
    word. A carrier or register port reset alone does not clear the flag,
    and a hold-off during it sets the flag as usual.

A core reset during a register access
    The ``cfg_clk`` side keeps its request up. If the core side had already
    raised its acknowledge and the ``cfg_clk`` side had seen it, the access
    completes with the held read data, which no reset clears. Otherwise the
    access is performed again once the core leaves reset, so a write may be
    performed twice and a read returns the value after the reset. An access
    to ``EGRESS_HELD`` leaves the flag at 0 in either case, since the reset
    clears it and egress offers no word soon after, for the reason given in
    the case above. A read that completes with the held data returns the
    flag as it stood at the start of the read's access cycle, and a read
    performed again returns 0.

A delay-line read and write to one bank
    The read goes first and the write waits in the two-word buffer for its
    bank. A fragment is never split by this, and no word is lost.

A frame-store write and read to one bank
    The write goes first and the egress read waits one cycle. Both streams
    then stay on different banks.

Credits at reset
    The top grants eight credits to each partition in its first eight cycles
    out of reset. A partition sends nothing before it has a credit.
