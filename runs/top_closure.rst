Top closure (t11 to t19)
========================

These runs take the violation classes of t10's sign-off back to the stage
where each begins. All of them start from a new synthesis, because the time
base's sums changed, and use the partition views of c8, whose abstract now
carries the gate and diffusion area of every signal port. c8 is c7's
partition flow run again on 4 threads; its sign-off figures equal c7's.
Figures are at the slow corner with 5% OCV unless a corner is named.

Changes ahead of the runs
-------------------------

* Time base. The area mapping turned each 32-bit sum into a 30-level ripple
  chain, 4.3 ns with no wires and -0.28 ns at global route in t8. Carry-select
  adders in 8-bit blocks, with the block sums kept as boundaries for ABC,
  bring the worst time-base path to 2.9 ns with no wires
  (``make equiv-time-base`` proves the module equal to its old revision).
* ``scan_mode`` gets a port buffer, and every electrical repair lifts its
  case analysis, so that its net to the partitions is buffered.
* The func SDC gives repair the specification's 300 fF. Without it repair
  aimed at the Liberty limits, and t10 had 453 pins over 300 fF once
  sign-off read the same SDC line.
* Hold is repaired against slow, typical and fast, with the SRAM's views.
* The cfg_clk mux's test tap is built with the tree and balanced on the
  placement and global-route estimates, and the trunk diodes go in before
  the global route. The partition diodes are gone.
* The ECO repairs only when the extracted wires show a miss, and then routes
  only the nets whose pins changed or moved.

The runs
--------

t11. Placing the register port's 92 held registers and synchronizer in a
region stopped the global placer at its first step:

::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The registers, with two levels of the logic in front of their D pins, now
move into their 160 um box after global placement, and the legalizer
settles them (231 cells). With that, t11 placed at +0.21 ns, but its first
global route read -4.27 ns: part of FS3's capture row lay east of the macro,
so FS3's tap was padded to 7.2 ns, and the cfg_clk registers, spread over
3 mm, had clock-pin slews up to 0.57 ns.

t12 put the cfg_clk side into the same box. The register port's
combinational read, from ``cfg_addr`` to ``cfg_rdata``, then ran 2.8 mm from
the west pins and missed by 2.76 ns at placement, and the tree stage's
legalizer stopped on four repair buffers over a partition (DPL-0036). The
cfg_clk side went back out, and the tree stage legalizes with the
placement stage's reach.

t13. The tree stage mirrors the far-side cells of all four SRAMs, not only
FS1 and FS2, and upsizes or buffers clock-tree drivers whose registers see
over 150 ps at the slow corner. At global route the cfg_clk registers still
had 0.51 ns: the tree builder had clustered registers 1.9 mm apart under one
``buf_16``. After repair, FS2 and FS3 read -0.39 ns, and delay cells from
hold repair drove an SRAM address pin at 0.92 ns against its 0.38 ns limit.
The tree stage now gives cfg_clk sinks over 100 um from their driver a
buffer of their own (60 in all), the SRAM clocks lead their capture rows by
0.45 ns instead of 0.3, and electrical repair runs again after hold repair.
The rerun reached, after repair:

::

   slow setup WNS 0.375 ns, TNS 0.000 ns; hold WNS 0.169 ns, TNS 0.000 ns
   typ setup WNS 2.363 ns, TNS 0.000 ns; hold WNS 0.144 ns, TNS 0.000 ns
   fast setup WNS 3.213 ns, TNS 0.000 ns; hold WNS 0.100 ns, TNS 0.000 ns
   register clock pins: worst slew 0.139 ns at u_cfg_port.xfer_wdata[22]$_DFFE_PP_/CLK, 0 over 0.150 ns

The time base's sums are met here with room. But the incremental global
route after the repair left four nets over FS2 in gcells with no track,
and wrote its report into the first route's file, so the stage's overflow
check missed them and the detailed router refused the guides:

::

   [ERROR DRT-0352] Input route guides are congested.

t14 routed the whole design globally again after the repair. That cleared
the overflow, but sent FS3's write enable the long way round:

::

   slow setup WNS -4.873 ns, TNS -4.873 ns; hold WNS 0.214 ns, TNS 0.000 ns

t15 repaired after each fresh route, three rounds, and did not converge.
The same four gcells over FS2 stayed over capacity in every round, and each
fresh route moved FS3's nets again:

::

   global route after repair, round 1: routed afresh, overflow remains, setup -4.695 ns, hold -2.319 ns
   global route after repair, round 2: routed afresh, overflow remains, setup -1.394 ns, hold -0.140 ns
   global route after repair, round 3: routed afresh, overflow remains, setup -5.654 ns, hold 0.098 ns

The four gcells lie in one column over the west part of FS2 (x = 4032 to
4039 um), where no layer has a horizontal track left, and the nets through
them come from the repair of FS3's paths, which cross FS2 to the capture
row in the band. t16 goes back to t13's single incremental route, whose
timing was met, lets up to ten gcells over capacity through, and reads the
guides back from their file before the detailed route. The global route
after repair had the four gcells over and the timing of t13, and the
detailed route, with the guides read back, ended clean:

::

   global route after repair: 4 gcells over capacity
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 83 antenna violations.

The antenna repair that follows routes globally again, and the next
detailed route refused its guides (DRT-0352). t17 reads the guides back
before every detailed route, in the route stage and in the ECO.

t17
---

The route stage ran through. The global route after repair had the four
gcells over FS2 and met timing at all three corners, and the detailed route
and two antenna rounds ended with no router marker and no antenna net:

::

   slow core_clk partition pins                     4  2.814 to 2.876 ns, mean 2.834, spread 0.062
   slow core_clk top registers                   4803  4.216 to 4.660 ns, mean 4.450, spread 0.444
   register clock pins: worst slew 0.139 ns at u_cfg_port.xfer_wdata[22]$_DFFE_PP_/CLK, 0 over 0.150 ns
   slow setup WNS 0.375 ns, TNS 0.000 ns; hold WNS 0.169 ns, TNS 0.000 ns
   typ setup WNS 2.363 ns, TNS 0.000 ns; hold WNS 0.144 ns, TNS 0.000 ns
   fast setup WNS 3.213 ns, TNS 0.000 ns; hold WNS 0.100 ns, TNS 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

With the partition's 1.47 to 1.69 ns inside, core insertion is at most
4.57 ns against 5.1, and the block's registers spread over 0.44 ns against
0.8, on the global router's estimate. The time base's sums have room here,
where t8 missed by 0.28 ns.

The ECO stage found on its own extraction (nominal RC, all three corners):

::

   ECO, extracted wires: hold -0.190 ns, 21 slew, 381 capacitance

Setup is met on extracted wires. The capacitance misses come from the
300 fF limit, which repair met on the global-route estimate with a 20%
margin; extracted wires are longer. The ECO repaired and touched 504 nets,
and the incremental detailed route stopped again on the SRAMs' off-grid
pins (DRT-1010), so every signal net was routed afresh, as in t9 and t10.

After the full reroute the ECO's extraction read setup -1.121 ns at the slow
corner (FS3's read path), hold +0.085 ns, 11 slew and 234 capacitance
misses. Sign-off on t17 (``signoff_brx.rst``, without drc and the function
group) passes 20 checks, among them antenna (the nets into the partitions
now counted), clocks (the clock-pin slew of t10 is gone), crossings, equiv,
routing, lvs, ir and power (125.9 mW), and hold at every corner (+0.072 ns).
It fails on:

::

   fail setup/func/slow_1p08V_125C: -1.402 ns (at least 0), u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[18] to u_frame_store.bank_slice[3].capture_data[18]$_DFF_P_/D; 65 of 10681 endpoints miss, by 14.1 ns in all
   fail slew/func/slow_1p08V_125C: 43 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[54] 3.363 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 377 pins over; worst wire13813/X 1104 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst wire16136/X 12 (at most 8)

=====================================  ==================  ==================
figure                                  t10 (so_brx_t10)    t17 (so_brx_t17)
=====================================  ==================  ==================
setup func slow (ns)                    -0.739              -1.402
hold, worst corner (ns)                 -0.063 (fast)       +0.072
clock-pin slew at typical               162.6 ps, 6 pins    pass
slew / capacitance pins over (slow)     31 / 453            43 / 377
antenna nets (partition pins counted)   1 (not counted)     0
synthesized cells                       16,726              17,570
cell area without fill (um2)            562k                572k
power, workload (mW)                    125.2               125.9
=====================================  ==================  ==================

t10's capacitance count is the one that sign-off gives with the SDC's
300 fF, as so_t10_scanbudget read it; its own run, before that line, had 18.

t18: a wire model from the top's own extraction, and an ECO that keeps the wires
--------------------------------------------------------------------------------

t18 runs t17's flow from the same tree-stage database with two changes,
each at the cause of one of t17's miss classes.

*The wire model.* t17's route stage met the 300 fF limit and hold on the
global router's estimate (five capacitance misses, hold +0.10 ns), and
missed both once extracted (381 capacitance misses, hold -0.190 ns). The
platform's layer RC is far from the extraction rules on this design:

=========  ==============================  ==============================
layer      platform (ohm/um, fF/um)        fit to t17's extraction
=========  ==============================  ==============================
Metal2     2.54, 0.169                     0.437, 0.129
Metal3     1.54, 0.183                     0.440, 0.148
Metal4     0.63, 0.166                     0.434, 0.154
Metal5     0.68, 0.086                     0.441, 0.204
Via1-4     2 ohm a cut                     20.1 ohm a cut
=========  ==============================  ==============================

The fit (``scripts/fit_layer_rc.py``, least squares over 28,404 signal
nets of t17's routed top against their extracted capacitance and
resistance; median error of a net's capacitance 16%) is committed as
``flow/top/layer_rc.tcl`` and read by the route stage and the ECO. Its
resistance agrees with the extraction rules (0.44 ohm/um at minimum width)
and its via resistance with the technology LEF (20 ohm). Metal5, where the
long buses run side by side under the TopMetal1 straps, carries more than
twice the platform's capacitance, and every metal a sixth to two thirds of
its resistance.

*The ECO.* t17's ECO fell back to a fresh global route when its
incremental detailed route stopped (DRT-1010), and that sent FS3's nets
round the macros. In t18 the cause of the stop was found by elimination:

1. Destroying the wires of the nets that each stop named and routing
   again: four attempts, each naming about twenty new nets (79 in all).
2. Destroying in advance the 2,361 nets with two segments that meet at
   right angles on one layer at a pin's end (every named net had that
   form): the detailed router's first pass stood at 260,000 violations, and
   the run was stopped.
3. Destroying every signal wire and routing in detail on the route stage's
   guides: two rounds each ended with 13 or 14 pins over 300 fF, on nets
   that the repair had not touched, and the run was stopped.
4. Extracting in a session of its own (``flow/top/extract.tcl``) rather
   than in the ECO's: the incremental detailed route then runs without
   DRT-1010. The extraction in the ECO's session had changed the wires that
   the router kept.

With that (t18's ECO), repair on extracted wires still added no buffer: it
found 310 pins over its margin and buffered none. The ECO now buffers
partition outputs over its limit beside the partition's edge, and splits
every other net over its limit behind buffers halfway to its loads, placed
clear of the macros and of the channels between partitions, or halfway
round the macro that the net crosses. Clock nets get the same split, so
that all their sinks gain the same delay.

t18 at global route after repair (route stage report):

::

   slow setup WNS 0.082 ns, TNS 0.000 ns; hold WNS 0.181 ns, TNS 0.000 ns
   fast setup WNS 3.303 ns, TNS 0.000 ns; hold WNS 0.100 ns, TNS 0.000 ns
   register clock pins: worst slew 0.121 ns, 0 over 0.150 ns
   global route after repair: 4 gcells over capacity

The detailed route ended at 0 router markers and 0 antenna nets. t18's ECO
went from hold -0.013 ns and 23 pins over 300 fF to setup +0.209 ns, hold
+0.101 ns and 3 pins over 300 fF in three rounds. Its sign-off
(so_brx_t18, every check, 70 minutes on 12 jobs) passed 24 checks, among
them setup (+0.108 ns; the pending setup row had no miss left under it),
hold (+0.100 ns), clocks, gatesim (24 of 24), mutants, antenna, ir and
power (125.9 mW), and read:

::

   FAIL  routing: opens: 8 of 29274 signal nets open: core_clock_feed_9_clock (core_clock_sram_feed/A on Metal1 at 3600.080 425.457 um does not reach core_clock_feed_9/X), core_clock_west_2_clock, ... and 3 more
   FAIL  lvs: opens: 8 opens (the same nets)
   FAIL  parasitics: 8 of 29209 loaded nets have no or partial parasitics (the same nets)
   FAIL  drc: M2.d 2, M3.d 7, M4.d 2 (minimum metal area), all on those trunk nets
   OPEN  electrical: capacitance/func/slow_1p08V_125C: 14 pins over; worst wire13809/X 386.2 fF (at most 300), wire16153/X 376 fF

The drc check found nothing else on t18's GDS.

Two causes follow. The incremental detailed route left eight of the
trunk's double-width nets open at their pins, none of which the ECO had
touched. And sign-off reads a net about 10% heavier at the slow corner than
the ECO's own session does (wire13809/X: 386 against 350 fF), so the ECO's
300 fF let misses through.

t19 is t18's route stage with the ECO changed at both causes: every net
with a non-default rule (250, the trunk and the tree's roots) is routed
afresh in each round, the ECO counts capacitance against 270 fF, and it
buffers and splits from 250 fF.

t19 at the end of its ECO (``eco.rpt``):

::

   before the ECO: hold -0.013 ns, 135 capacitance
   after the ECO (3 rounds): hold -0.064 ns, 11 capacitance, 1 fanout
   slow setup WNS 0.009 ns, TNS 0.000 ns; hold WNS 0.180 ns, TNS 0.000 ns
   fast setup WNS 3.357 ns, TNS 0.000 ns; hold WNS -0.064 ns, TNS -0.107 ns

The rounds went from 135 pins over 270 fF to 39 (with one slew and one
fanout miss), 16 (hold -0.030 ns) and 11. Routing the trunk and the tree's
roots afresh in every round moves the clock arrivals after the round's hold
repair, which is why hold at the fast corner got worse from round to round,
and the splits add a buffer stage to long nets (setup +0.009 ns against
+0.209 ns in t18).

What failed or went unchecked
-----------------------------

Neither t18 nor t19 signs off. t18 (so_brx_t18, every check) met setup
(+0.108 ns) and hold (+0.100 ns) but left eight trunk nets open, which
fails routing, lvs, parasitics and drc, and 14 pins over 300 fF. t19
(so_brx_t19, every check but drc and the function group) closes the
opens, so that lvs, parasitics and routing pass, and fails on:

::

   fail setup/func/slow_1p08V_125C: -0.56088 ns (at least 0), u_core_regs.u_req_sync.stage2$_DFF_PN0_/Q to u_core_regs.access_wdata[26]$_DFFE_PP_/D; 3 of 10679 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.057299 ns (at least 0), u_cfg_port.xfer_wdata[10]$_DFFE_PP_/Q to u_cfg_port.status_flag[0].u_flag_sync.stage1$_DFF_PN0_/SCD; 2 of 10648 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst wire15501/X 407.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[24] 0.6379 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire16927/X 12 (at most 8)
   fail antenna nets: net16242 on Metal2 at cap_split_buffer_016943/A (ratio 587.69, at most 200.00)

=====================================  ==================  ==================  ==================
figure                                  t17 (so_brx_t17)    t18 (so_brx_t18)    t19 (so_brx_t19)
=====================================  ==================  ==================  ==================
setup func slow (ns)                    -1.402              +0.108              -0.561
hold, worst corner (ns)                 +0.072              +0.100              -0.057 (fast)
capacitance pins over 300 fF (slow)     377                 14                  11
slew pins over (slow)                   43                  0                   1
open nets / drc markers                 0 / not run         8 / 11              0 / not run
antenna nets                            0                   0                   1
power, workload (mW)                    125.9               125.9               126.1
=====================================  ==================  ==================  ==================

The ECO's repair is where the remaining misses lie, and the next run should
change three things there: route the trunk and the tree's roots afresh only
in the first round, so that later rounds' hold repair sees the final clock
(t19's hold went from -0.013 to -0.064 ns over its rounds); split only nets
whose driver sees more than sign-off's limit after the 10% correlation,
rather than every net over 250 fF (t19 split 223 nets in its first round,
which cost setup on the register port's enable); and check antennas after
the last split. The cause behind the capacitance misses is that the
incremental detailed route still detours nets round FS2 and FS3, where the
route stage leaves four gcells over capacity; the floorplan's band beyond
FS2 is where that should be fixed.

``make handoff`` on t19 (``handoff.rst``) fails flat setup at slow and hold
at fast in func mode, and hold at fast in shift mode, with sign-off's
figures, and meets shift setup at slow, resets included. ``make scan-sim``
and ``make x-check``
passed on t18's placement database, which t19 shares. The drc check and
the function group were not run on t19; on t18 the function group passed
(bench 20 of 20, gatesim 24 of 24, coverage, mutants) and drc found only
the eleven minimum-area markers on the open trunk nets.

The ECO changes that these runs point to were made in t20 to t22, whose
record is ``top_eco.rst``.
