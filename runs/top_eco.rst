Top ECO at sign-off's corner RC (t20 to t22)
============================================

All three runs start from t18's route stage database (``route.odb``, the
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

What failed or went unchecked
-----------------------------

The top does not sign off. t21 is the run with every check signed
(so_brx_t21full, OPEN on electrical and clocks). t22, the committed flow,
is open on electrical alone in the checks that ran (so_brx_t22); its drc
and function group were not run, and ``signoff/pending`` holds its row.
``make handoff`` on t21 (``handoff.rst``) passes flat timing in both modes
at both corners, and the scan shift passes on t21's final database.
Neither was run on t22.

A route-stage variant that inserted repeaters every 450 um
(``repair_design -max_wire_length``) and read the per-corner wire model
was stopped after 62 minutes in its first repair_design on the global
route, with no result. The estimate at its first global route, before
repair, read setup -1.13 ns and hold -0.08 ns with the corner scaling.

The stricter copy of the kit's antenna.drc that the sign-off tool's
closing help gives (section ihp-sg13g2, with its sed line) was run by
hand, one KLayout job of about 16 minutes a GDS. On t19's GDS it finds 111
gates, 67 of them over a ratio of 220 on Metal3 (worst 985) and 7 on
Metal2 (worst 588). On t21's GDS it finds 98 gates, 59 over 220 on Metal3
(worst 985), 4 on Metal2 (worst 304) and 3 on Metal4 (worst 239); 8 of the
gates lie inside the partitions. Sign-off's antenna check passes on t21,
and the kit's own deck counts a driver that only a higher metal joins, so
these stand as a weakness of the hand-off and are not yet fixed.

The next step is at the placement: keep cells out of the channel between
FS2 and FS3 (and between the other SRAM pairs), so that no net has to run
round an SRAM, and put diodes beside the partitions' inputs before global
routing. Both need a run from the placement stage.
