Top closure (t11 to t17)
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

What failed or went unchecked
-----------------------------

The misses of t17 come from the ECO's fallback. The route stage's database
met timing on the global router's estimate, and on the ECO's extraction it
met setup and missed only hold (-0.190 ns) and the 300 fF limit. The ECO
then repaired, but its incremental detailed route stopped on the SRAMs'
off-grid pins (DRT-1010), and the fallback routed every signal net afresh,
which sends the nets across FS2 round the macros, as t14 did at global
route. The next step is an ECO that keeps the routed wires: destroy only the
touched nets and those with a pin that lacks access, as the router's
message names them, and route again incrementally.

The drc check and the function group were not run on t17. ``make handoff``
(flat timing, clock report, TopMetal2 and floorplan checks), ``make
scan-sim`` and ``make x-check`` were not run on t17 either.
