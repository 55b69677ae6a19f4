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
