Top ECO at sign-off's corner RC (t20 to t24)
============================================

All five runs start from t18's route stage database (``route.odb``, the
same tree, placement and global route as t18 and t19) and change only the
ECO. Their figures come from the ECO's own report (``eco.rpt``, extracted
wires at sign-off's corner RC, 5% OCV) and, where a run was signed off,
from sign-off.

The correlation with sign-off
-----------------------------

Sign-off had read the top's nets about 10% heavier than the ECO at the
slow corner, and t19's ECO allowed for it with a 270 fF threshold. The
cause is in sign-off's timing help and in its SPEF headers. The platform's
extraction rules are nominal only, so sign-off times the slow corner with
their capacitance times 1.12 and the fast corner with 0.88 (``*C_UNIT 1.12
PF`` and ``*C_UNIT 0.88 PF``, resistance unchanged), and it sets each cut
layer's resistance as the technology LEF gives it. The ECO's extraction
(``flow/top/extract.tcl``) now does the same and writes one SPEF a corner.
Read that way, t18's route stage database starts the ECO at 189 pins over
290 fF and three SRAM outputs near their own 64 fF limit, against 23 pins
over 270 fF before.

The ECO counts capacitance against 290 fF and splits from 270 fF. The
route stage still estimates with the nominal fit, and
``flow/top/corner_rc.tcl`` (the fit scaled per corner) is read only by the
ECO.

Splitting long nets
-------------------

t19 split each net over the limit behind one buffer halfway to its loads.
A net of 0.33 pF on 1450 um in the band above the partitions (two thirds
of it coupling) then stayed over the limit for the next round, three rounds
in a row. The way to each half of the loads is now cut into segments of at
most 0.18 pF and 450 um, with a buffer at each cut. Where the straight
line enters a macro, the cuts follow the shortest way round it, along a
margin of 12 um. The last round of each ECO stage repairs timing and
resizes only, so that no split goes unrepaired, and a second ECO stage
(``flow/top/eco_more.tcl``) runs three more rounds on the first one's
database when misses are left.

====  ============================================  ======================================
run   ECO change                                    pins over 290 fF after each round; end
====  ============================================  ======================================
t20   corner RC and segments; cuts in a macro move  189, 39, 19, 14, 14; setup +0.087 ns,
      back to the driver                            hold +0.101 ns (fast)
t21a  cuts move to the nearest edge of the margin   189, 110; setup -1.334 ns; stopped
t21   cuts follow the way round the first macro,    189, 33, 9, 4, 4; setup +0.132 ns,
      pin positions in place of cell origins        hold +0.100 ns (fast), one slew
====  ============================================  ======================================

t20's leftovers stood where the straight line to the loads crossed a
macro: every cut fell inside FS2 or a partition and moved back to the
driver, so no buffer went in. In t21a the cuts moved to the nearest edge of
the macro's margin instead, which put buffers for FS3's read data on FS2's
near side while their loads stand in the channel beyond FS2. Their nets ran
round FS2 at up to 1.1 pF, and the run was stopped after its first round.
t21 follows the way round the first macro that the line enters, and
measures from the driver's and loads' pins rather than from the cells'
origins, which for a partition or an SRAM is its corner.

t21's eco_more stage was stopped after its first round, which left the
same four nets over 290 fF: its cuts skipped any macro whose margin holds
the driver, and all four drivers stand in the 40 um channel between FS2
and FS3. t21's final stage and GDS were then run on the ECO stage's
database (``final.tcl`` with ``load_stage eco``), outside make.

t21 at sign-off
---------------

t21 was signed off twice from the same GDS: so_brx_t21 (every check but
drc and the function group, 4 jobs) and so_brx_t21full (every check, 7
jobs). Setup and hold at sign-off equal the ECO's own figures to the
picosecond, which shows that the correlation above holds:

::

   setup_slack_func_slow_1p08V_125C_ns  0.131831   (ECO: +0.132)
   hold_slack_func_fast_1p32V_m40C_ns   0.100118   (ECO: +0.100)
   OPEN  electrical: slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[10] 0.5993 ns (at most 0.5952)
   OPEN  electrical: capacitance/func/slow_1p08V_125C: 3 pins over; worst wire13809/X 355.1 fF (at most 300), wire16019/X 313.6 fF (at most 300)
   OPEN  electrical: capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[42] 64.29 fF (at most 64)
   OPEN  clocks: port_skew/func/slow_1p08V_125C/cfg_clk: 0.70904 ns (at most 0.6), u_cfg_port.xfer_wdata[21]$_DFFE_PP_/CLK at 3.689, mean 2.98; 3 of 82 port registers over

Every other check of so_brx_t21full passes, among them slack (setup
+0.132 ns, hold +0.100 ns), antenna, routing, lvs, parasitics, ir, power
(126.1 mW), bench (20 of 20), coverage, mutants and gatesim (24 of 24).
The drc check passes on the top's GDS for the first time (862 rules, 76
minutes, partitions and SRAMs as black boxes, density not checked). The
record check fails, as it must, because no row is recorded for a run that
does not pass.

The misses have three causes.

1. FS3's read data to its capture registers on FS2's far side (wire13809,
   355 fF) and three other nets whose drivers stand in the 40 um channel
   between FS2 and FS3. The placer puts cells in that channel, and their
   nets to the middle region run round FS2. t21's cuts skipped FS2 because
   the driver stood in its margin.
2. The cfg_clk leaf clkbuf_4_11_0_cfg_clock, 0.40 pF at the ECO's start,
   was split behind buffers in series, two on its longer side, which put
   three register-port registers 0.71 ns after the mean.
3. SRAM pins held to their own Liberty limits: FS3's A_DOUT[42] (64 fF),
   which only the shift mode checks because the func SDC's design-wide
   300 fF takes the place of the pins' limits, and FS2's A_DIN[10] slew
   (0.595 ns), on a net that runs round FS2 to a second load in the
   channel.

t22: clones for clock nets, SRAM pin limits and slew splits
-----------------------------------------------------------

t22 runs the committed flow of ``abcf567`` through make. A clock net over
the limit with two groups of loads gets a copy of its driver, fed from the
same net, for its second group, so that both keep their stage count. SRAM
outputs over 95% of 64 fF at the slow corner, and the drivers of pins over
their slew limit, join the nets to split. A macro is skipped on the way
round only when an end lies on its outline.

===================  ==============  ==============
ECO figure           t21             t22
===================  ==============  ==============
rounds (pins over    33, 9, 4, 4     37, 6, 5, 5
290 fF after each)
setup, slow (ns)     +0.132          +0.150
hold, fast (ns)      +0.100          +0.100
cfg_clk registers,   2.742 to 3.689  2.739 to 3.167
slow (ns)            (mean 2.979)    (mean 2.958)
left at the end      4 capacitance,  5 capacitance,
                     1 slew          1 SRAM output
===================  ==============  ==============

t22 at sign-off (so_brx_t22: every check but drc and the function group,
12 jobs) meets setup (+0.150 ns) and hold (+0.100 ns, fast) and passes
clocks: the cfg_clk port-register spread is within its limit, and the
clocks check fails only on t21's pending row, under which nothing fails
any more. The slew miss at FS2 is gone. Electrical stays open:

::

   OPEN  electrical: capacitance/func/slow_1p08V_125C: 4 pins over; worst partition_out_buffer_017088/X 319.9 fF (at most 300), place13304/X 316.4 fF (at most 300)
   OPEN  electrical: capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[42] 64.27 fF (at most 64)
   PASS  slack, antenna, routing, parasitics, lvs, ir, power (126.2 mW)

The second ECO stage went from 5 nets over 290 fF to 2, 4 and 4: its
splits no longer converge on these last nets, which run in the band or
round an SRAM. FS3's A_DOUT[42] was listed for a split in each of the
five split rounds and got no buffer: its pin stands on FS3's west edge and
its capture register 264 um below it, under FS3, so the cut lies on FS3's
outline and moves back to the driver, where the split skips it.

t23: antenna diodes follow their loads
--------------------------------------

t22's four last nets over 300 fF were read on its final database with
sign-off's slow SPEF (so_brx_t22). None of them ran to a logic load far
away. Each ran to sg13g2_antennanp diodes alone, up to 1,130 um from the
driver. The split had moved every logic load behind a new buffer near the
driver, and had left the diodes that stood beside those loads on the
driver's net:

::

   dly_max[14]  partition_out_buffer_017088/X (1707, 1041)  wire 314.1 fF
                cap_split_buffer_017360/A (1804, 1045), ANTENNA_446/A (2837, 1030)
   net13304     place13304/X (2300, 1068)                   wire 307.0 fF
                cap_split_buffer_017358/A, _017359/A (2352, 1076),
                ANTENNA_463/A (3431, 1083), ANTENNA_464/A (3417, 1208)

On t22's final database 52 diodes stood over 50 um from every pin of
their net; on the route stage's database, none. Such a diode also no
longer guards the gate that it was placed beside, which is now on the
buffer's net. FS3's A_DOUT[42] got no buffer because its cut, on the
straight line along FS3's west edge, lay 1 um inside FS3 and moved back
to the driver.

t23 runs the flow of ``7fdb8a0`` through make from t18's route stage, with
three changes in ``flow/top/eco.tcl``:

1. A split moves each diode with the group of the load nearest to it, so
   that it follows its gate behind the new buffer. A diode nearer the
   driver than any load stays.
2. At the start of each round, a diode over 50 um from every other pin of
   its net moves to the net, among those that the same signal reaches
   through buffers, whose nearest input stands closest to it. Diodes on
   clock nets stay where they are, since the trunk's diodes stand along
   its wires by design. In t23 this moved 1, 2 and 3 diodes in the ECO
   stage's rounds 2 to 4 and 2 in eco_more's round, none in the first
   round.
3. A cut inside a macro leaves by the macro's nearest side when that side
   is within 60 um, and otherwise moves towards the driver as before.

Run on t22's eco_more database as a test, the second change moved 43
diodes and left the four trunk diodes, which it then skipped, and the
split put A_DOUT[42]'s buffer at (4217, 151), in the channel beside FS3.

=====================  ==============  ==============
ECO figure             t22             t23
=====================  ==============  ==============
ECO rounds (pins over  37, 6, 5, 5     22, 2, 1, 1
290 fF after each)
eco_more rounds        2, 4, 4         0 (one round,
                                       no miss left)
setup, slow (ns)       +0.150          +0.135
hold, fast (ns)        +0.100          +0.100
cfg_clk registers,     2.739 to 3.167  2.735 to 3.462
slow (ns)              (mean 2.958)    (mean 2.967)
left at the end        5 capacitance,  no miss
                       1 SRAM output
=====================  ==============  ==============

The cfg_clk figure spans all 97 cfg_clk registers; sign-off's port-skew
item judges the 82 port registers against their mean.

t24: the SRAM clocks padded back to their lead
----------------------------------------------

``make handoff`` on t23 (``handoff.rst``) failed flat timing in func mode
at slow on one item, ``core_clk skew 1.002 ns in block, over 0.8 ns``:
the four frame-store SRAMs' clock pins arrived at 3.670 to 3.727 ns and
the latest top register at 4.672 ns. On t21 the same SRAMs arrived at
3.868 to 3.915 ns. The route stage pads each SRAM tap to its capture
row's first register less 0.45 ns (``sram_clock_lead``) on the global
route's estimate; after the ECOs, on extracted wires, t23's SRAMs led
their rows by 0.63 to 0.80 ns at slow. Part of that comes from the ECO's
copy of the SRAM feed's driver (``core_clock_sram_feed``, 0.37 pF at the
ECO's start), which took half its loads and so sped the net up.

t24 runs the flow of ``5d50e3b`` through make. It adds a stage
(``flow/top/eco_clock.tcl``) between eco_more and final, on the same
extraction as the ECO: each SRAM tap is padded to its capture row less
the lead, and no earlier than the latest top register less 0.71 ns. The
block's limit is read on late arrivals with the 5% derate, so 0.8 ns of
late skew is 0.76 ns on the ECO's mean arrivals, and 0.05 ns is kept as
margin. Timing is then repaired (one setup endpoint resized, 17 hold
buffers) and the 23 touched nets routed again. The stage's report
(``eco_clock.rpt``):

::

   SRAM clocks no earlier than 3.739 ns at slow (latest top register 4.449 ns less 0.71)
   after the clock ECO: no misses
   slow core_clk top registers            4803  3.953 to 4.449 ns, mean 4.204, spread 0.496
   slow ..._bank_slice_3_u_sram_u_macro   SRAM 3.904 ns, capture row from 4.291, lead 0.387
   slow ..._bank_slice_2_u_sram_u_macro   SRAM 3.795 ns, capture row from 4.212, lead 0.416
   slow ..._bank_slice_1_u_sram_u_macro   SRAM 3.867 ns, capture row from 4.235, lead 0.367
   slow ..._bank_slice_0_u_sram_u_macro   SRAM 3.811 ns, capture row from 4.168, lead 0.357
   slow setup WNS 0.044 ns, TNS 0.000 ns; hold WNS 0.262 ns, TNS 0.000 ns
   fast setup WNS 3.246 ns, TNS 0.000 ns; hold WNS 0.071 ns, TNS 0.000 ns

The pads came out 0.02 to 0.07 ns later once extracted than the stage's
estimate while padding, which has no wires for the new nets, so the leads
end at 0.36 to 0.42 ns rather than 0.45. The shorter lead costs setup:
+0.044 ns against t23's +0.135 ns, on the SRAM read path.

Sign-off of t24
---------------

t24 signs off: ``signoff run signoff/brx.toml -j 12 --record`` gives
SIGNOFF PASS with every check run and ``signoff/pending`` empty
(``signoff_brx.rst``). Setup is +0.044 ns at slow and hold +0.071 ns at
fast, equal to the clock ECO's own figures. ``make handoff`` passes flat
setup and hold in both modes at both corners, with 0.686 ns of core_clk
skew across the block at slow (``handoff.rst``), and ``make scan-sim-top``
(on the final database) and ``make x-check`` pass, each also failing on
its bad input as it must.

What failed or went unchecked
-----------------------------

t23 failed ``make handoff`` on the block's core_clk skew. Its first full
sign-off run (so_brx_t23full) failed electrical only on the pending row
under which nothing failed any more, and was stopped in drc; its second,
with the row taken out, passed every check up to lvs and was stopped in
drc once t24 was ready. t21 and t22 stay as recorded
above.

A route-stage variant that inserted repeaters every 450 um
(``repair_design -max_wire_length``) and read the per-corner wire model
was stopped after 62 minutes in its first repair_design on the global
route, with no result. The estimate at its first global route, before
repair, read setup -1.13 ns and hold -0.08 ns with the corner scaling.

The stricter copy of the kit's antenna.drc that the sign-off tool's
closing help gives (section ihp-sg13g2, with its sed line) was run by
hand, one KLayout job of about 16 to 25 minutes a GDS. On t19's GDS it
found 111 gates, 67 of them over a ratio of 220 on Metal3 (worst 985) and
7 on Metal2 (worst 588). Counted on each report the same way, by the
largest ratio that it gives a gate, t21's GDS has 98 gates, 66 of them
over 220, and t23's and t24's have 92, 58 of them over 220; the worst is
985 in all three. Sign-off's antenna check passes, and the kit's own deck
counts a driver that only a higher metal joins, so these stand as a
weakness of the hand-off and are not fixed.

The SRAM read path now binds setup (+0.044 ns at slow on FS2), since the
clock ECO shortened the SRAMs' lead to 0.36 to 0.42 ns. The leads and the
block's skew pull against each other: with the top's registers as late as
they are (4.449 ns at slow), the full 0.45 ns lead on FS0 would leave the
block's late skew about 0.03 ns under its 0.8 ns limit, and t23's leads of
0.63 to 0.80 ns put it over.

The next steps are at the placement: keep cells out of the channel
between FS2 and FS3 (and between the other SRAM pairs), so that no net
has to run round an SRAM, put diodes beside the partitions' inputs before
global routing, and bring the top's latest register groups earlier, so
that the SRAMs can keep their full lead. Each needs a run from the
placement stage.
