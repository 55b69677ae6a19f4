# Secchia-BRX bonding receiver

`brx` is the four-carrier bonding receiver of a backhaul indoor-unit chip, in
IHP SG13G2. Four demodulators send fragments over source-synchronous 16-bit
ports. Each carrier partition (`brx_carrier`, one hardened block placed four
times) captures its port, checks headers, tracks the carrier's delay and
holds the fragments in a delay line of two 512x64 SRAMs until they are due.
The top merges the four streams in timestamp order at 117.5 MHz, buffers them
in a frame store of four SRAMs and sends packets to the packet switch on a
64-bit valid/ready egress. A request/acknowledge register port on its own
clock controls it. The specification is `doc/specification.rst`, the ports
and registers are in `doc/interface.rst`.

![Routed top, run t31](runs/brx_routed.png)

The picture shows the routed top (run t31): the west entry region, P0 and
P1, the middle section with the four frame-store SRAMs standing on end
around the merge band, P2 and P3 mirrored, and the spine along the north
edge.

**Status: brx-1.1 is released.** A clean `make -j3 signoff
SIGNOFF_FLAGS=--record` of 2e0e5ee from an empty `build/` (runs c16 and
t32) signs off at both levels, `SIGNOFF PASS` with every check run and
nothing pending, recorded in `runs/signoff.csv`: the top at +0.075 ns of
setup at slow and +0.065 ns of hold at fast, the partition at +1.062 and
+0.083 ns. `signoff run --release` passes on both levels. On t32's
databases the stricter antenna deck flags no gate on either level, and
`make handoff` (flat timing equal to sign-off's to the ps), the scan
shift, the four-state run, the standalone SDC check, `make power` and the
failure case of each pass. t32 repeats t31 (t29's build with the clock
ECO onward run again on 2e0e5ee) to the last recorded figure.

The two clean runs before it stopped short: 042962d (c14, t27), where the
stricter antenna deck found two gates inside a frame-store SRAM over its
ratio, and 77521d3 (c15, t29), whose clock ECO ended at -0.012 ns of
setup on FS3's read path. The fixes are a fixed diode at each
logic-driven SRAM input (ba09fe9) and repair rounds on extracted wires
after the clock ECO's round (2e0e5ee); `runs/release_brx-1.1.rst` has
each run and its wall time by stage.

Since brx-1.0 the flow has gained spare cells on both levels, the
partition's views on sign-off's corner RC, antenna diodes on both sides of
the partition edge and at the SRAM inputs, no placement in the channels
between the frame-store SRAMs, a tap of its own for the clock gates with
wide register groups, corner RC at both levels' route stages, and the
ECO's routing round as one procedure (`runs/top_t25.rst`).

## Release brx-1.1

| | |
|---|---|
| package | `brx-1.1`, 35 files, from `make release`; MANIFEST in `runs/release_brx-1.1.MANIFEST` |
| commit | 2e0e5ee, built by one clean `make -j3 signoff` from an empty `build/`; gathered at 03be33c, which changes records and documents only against it |
| signed off by | c16 (`brx_carrier`) and t32 (`brx`), each `SIGNOFF PASS`, recorded; `signoff run --release` passes on both levels |
| closed | every sign-off check at both levels, nothing pending; the stricter antenna deck on both levels (no gate flagged); `make handoff`, the scan shift of both levels, `make x-check`, the standalone SDC check (8 files) and `make power` on t32; both levels' SDC in the package |
| open | the SRAMs lead their capture rows by 0.43 to 0.46 ns, short of 0.45 ns at FS0 to FS2, because the latest top registers sit behind the deepest clock-gate trees (`runs/top_t30.rst`); each ECO round adds diodes at the partition edge again |

## Release brx-1.0

| | |
|---|---|
| package | `brx-1.0`, 27 files, from `make release`; MANIFEST in `runs/release_brx-1.0.MANIFEST` |
| commit | ba1a815 (gathered with no change against it); flow of 5d50e3b |
| signed off by | c8 (`brx_carrier`) and t24 (`brx`), each `SIGNOFF PASS`; `signoff run --release` passes on both levels on c836ce4 |
| closed | every sign-off check at both levels, nothing pending; `make handoff`, the top's scan shift and `make x-check` on t24 |
| open | setup margin on the SRAM read path (+0.044 ns), the stricter antenna deck (t24 fails it), partition views on nominal wires, no spare cells, hand-off SDC that need the sign-off tool's helper |

## Targets

Sign-off figures are on extracted wires with propagated clocks, 5% OCV and
the specification's uncertainties; setup at the slow corner (1.08 V,
125 C), hold at the worst of slow, typical and fast. Global-route figures
are the flow's own, on the global router's wire estimate. Flat figures come
from `make handoff`, which times both levels' sign-off netlists and SPEF
together in `sta`. Each run is recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, partition | slack >= 0 at 8.51 ns | +1.062 ns (c9: +0.579 ns) | c14 sign-off |
| hold, partition | slack >= 0 | +0.083 ns (fast; c9: +0.057 ns) | c14 sign-off |
| core_clk setup, top | slack >= 0 at 8.51 ns | +0.075 ns at sign-off (t27: +0.037 ns); +0.097 ns at global route | t32 |
| hold, top | slack >= 0 | +0.065 ns at sign-off, fast (t27: +0.068 ns) | t32 |
| clock-pin slew at the registers | <= 150 ps (typical) | pass at sign-off; 139 ps at the slow corner after the clock ECO | t32 |
| core_clk insertion / top register spread, global-route estimate | <= 5.1 / 0.8 ns | 4.51 / 0.42 ns (slow) | t32 route stage |
| core_clk insertion from the top port | <= 5.1 ns | 4.65 ns (slow) | t32, `make handoff` |
| core_clk skew, block / partition | <= 0.8 / 0.5 ns | 0.721 / 0.371 ns (slow; t27: 0.627 / 0.371) | t32, `make handoff` |
| rx_clk insertion from the top port, four instances | <= 2.7 ns | 1.34 ns (slow) | t32, `make handoff` |
| lane spread, data minus clock, 17 flops | <= 0.6 ns at both corners | 0.09 ns slow, 0.03 ns fast | t32, `make handoff` |
| static IR drop per rail | 1.5% partition + 1.5% top | 0.078% partition, 0.111% top | c14, t32 sign-off |
| merge load, four carriers at 100 MHz | >= 85% | 85.11% | bench `workload` |
| release to first egress word, no contention | <= 18 cycles at the ports | 16 cycles | bench `workload` |
| delay-line read to egress, no contention | <= 11 cycles | 10 cycles (`FIGURE read_to_egress_cycles`) | bench `workload`, t32 sign-off |
| power, bench `workload` activity | | 103.0 / 127.3 / 157.5 mW at slow / typical / fast (`make power`) | t32 and c14 |
| partition utilization | 52% | 51.8% at the floorplan | c2, c8 |
| partition outline | <= 970,000 um2 | 978.72 x 990.36 um (969,285 um2) | c8 |
| top outline | <= 8,260,000 um2 | 6426.24 x 1285.20 um (8,258,804 um2) | t4 onwards |
| channels between partitions | <= 40 um | 20.16 um | t4 |
| partition cells at first synthesis | about 15,000 | 14,918 (history depth 12) | h1 |
| top cells at synthesis | about 14,000 | 15,405 | t4 |
| scan chains, four a level within 10% | | 831/832/831/832 and 1225/1225/1224/1225 | c7, t4 |
| line / branch coverage | 90% / 90% | 100% / 99.8% top, 100% / 99.6% partition | t32 and c14 sign-off |
| mutants caught (all / control), default draw | 85% / 70% | 100% / 100% top, 97% / 100% partition | t32 and c14 sign-off |

## RTL freeze

The RTL is frozen as of commit e06a1a7. The last change before the freeze
came from a failing bench case: the carrier FIFO now drops every beat after
a lost one up to the next frame strobe (see the verification document,
design faults found). After the freeze an RTL change needs a reason from a
report, a review or a failing test. One has been made: the time base's
32-bit sums are carry-select adders (commit d6093da), because the area
mapping turned them into 30-level ripple chains that missed the period at
global route (t8). `make equiv-time-base` proves the new module equal to the
old one, and the bench passes unchanged.

## Open items and known weaknesses

* Setup at the top is met by 0.075 ns at slow in t32 and t31 (0.037 ns in t27),
  on FS3's read path (`A_DOUT[23]` to `capture_data[23]`), which the
  clock ECO's repair round closed after the SRAM's tap had moved 0.37 ns
  later. The clock ECO holds the block's skew under 0.8 ns (0.721 ns in
  t32's flat timing) by keeping every SRAM clock within 0.71 ns of the
  latest top register (4.43 ns at slow), and so the SRAMs lead their rows
  by 0.43 to 0.46 ns in t32 (0.30 to 0.43 ns in t27), not the full
  0.45 ns at FS0 to FS2.
  The latest top registers sit behind the clock gates. The clock report
  of `make handoff` (`clock.rpt`) now lists each top clock gate with the
  latency at its clock pin and at its registers; read on t27's databases
  in func mode at slow (late, with the SDC's derates), the taps hold all
  55 gates' clock pins within 3.49 to 3.62 ns, but the trees that the
  tree builder puts behind them differ: 0.56 to 0.61 ns and two buffer
  levels for the 32 registers of each staging time word, 0.71 to 0.87 ns
  and three or four levels for the other groups of 64 to 74 registers,
  and 0.91 to 1.11 ns and five or six levels for FS2's and FS3's capture
  rows and u_staging2's eight word gates. Of those ten, the six on the
  middle gates' tap end at 4.53 to 4.57 ns and FS3's row, on the tap for
  wide groups, at 4.65 ns: they set the block's latest register, where
  the time words end at 4.16 to 4.21 ns. Only four of the ten (FS3's row
  and u_staging2's words 1, 3 and 4) are on the wide tap, whose rule is a
  spread over 600 um at the tree stage, and the clock ECO pads the SRAM
  taps only, so no register tap is moved on extracted wires. Not yet
  tried: giving the wide tap to every gate whose tree is five or more
  levels deep, and balancing the register taps again in the clock ECO.
* Antennas: sign-off's antenna check does not see nets that cross the
  partition edge, because the partition's abstract carries no antenna
  figures, and the kit's deck counts a driver that only a higher metal
  joins as protection. `make antenna-strict` runs the stricter deck of the
  sign-off tool's closing help on both levels' final GDS and fails on any
  gate over 220. t24 failed it with 78 gates over 220, t25 with 16, t26
  with 10 and t27 with 2, the last two inside the frame-store SRAM FS1
  (251.2 on Metal3), behind address pins whose top wires are long. The
  top now fixes a diode beside every SRAM input that logic drives, and
  t28, t31 and t32 pass with no gate flagged (`runs/antenna_strict.rst`).
* Each ECO round adds 15 to 80 diodes beside loads of nets across the
  partition edge, also in rounds that change few cells (22 in t31's
  repair round, which resized two). A likely cause, not checked: the
  legalizer moves a diode placed on its load more than the 10 um that
  the next round accepts as beside it.
* The ECO did not repeat between t28 and t29: their route stages gave the
  same database (15 bytes apart, the checkout's path), and the first
  ECO's first extraction already read different misses. t28 ran from the
  working checkout of its time, which was not compared with 77521d3; the
  cause was not looked into. The clock ECO repeated to the ps when run twice on
  t29's database.
* The top's route stage no longer repairs clock-pin slew. The upsizing in
  `repair_clock_pin_slew` goes round the resizer (`replace_cell`), and the
  next estimate on the global route stopped with EST-0104 (inconsistent
  parasitics state) in t25. The ECO repairs it on extracted wires.
* The power of the block at each corner counts each partition copy with
  the activity of `u_carrier0`, the busiest carrier, because sign-off's
  activity covers that instance only. Glitch power is not counted.
* The standalone SDC are written for the slow and fast corners, where
  timing is signed off, and not for the typical corner.
* Mutants: P15 (the FIFO read pointer's first synchronizer stage not
  reset) has no case, because both FIFO sides leave reset together and no
  port shows it. In c9's sign-off P11 survived, where sign-off's analysis
  that sets it aside as equivalent did not finish. The second draw
  (`--seed 2`) catches 28 of 30 on each level with the new cases; its six
  survivors have written reasons and no case (verification document,
  Second draw).
* `make scan-sim` shifts the top's four chains on its final database since
  t23 (the partition's on its placed one), and `make x-check` runs in CI.
* The detailed router refuses guides that the global router marked
  congested (DRT-0352), so each detailed route reads its guides back from
  a file. This stands in for a router setting that the tool does not offer.
* The partition's DRC run leaves out the density rules.
* One CI dry run failed in `signoff`'s mutants check with "Text file busy"
  while starting a bench run, and the same commit passed when run again. The
  cause lies in `signoff`, not in the project. Its mutants check first runs
  each bench run on the bench binary, then writes a wrapper script for it
  (`mutants/bench0/test=NAME.sh`, a CPU-time limit and an `exec` of the
  binary) and starts that script about 0.3 ms later, while other threads of
  the same process (24 of them with `-j 4`) start other runs. A child forked
  by another thread in that gap holds the script open for writing until it
  calls `exec`, and Linux refuses to run a file that is open for writing.
  The project gives no bench command and runs nothing beside `signoff`, so
  CI can still fail now and then without a fault in the project. This is an
  open item of the tool (tool: the mutants check writes and executes each
  wrapper while other threads fork). It has no row in `signoff/pending`,
  because a row under which nothing fails makes a full run fail. Tried again
  on `signoff` 1.6d, the mutants check passed at both levels
  (so_carrier_mut3, so_brx_mut3); one pass does not show that the race is
  gone.
* The spine carries 561 nets at 73% of the adjusted tracks rather than the
  planned half. Global and detailed routing of the top were clean at this
  width (runs t8 to t10, t16), so the outline stands.

## Tools

The project needs `signoff` (the installed sign-off command), OpenROAD and
OpenROAD-flow-scripts, Yosys, Verilator, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` needs rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make check` | the test command: what CI runs (`.ci/run` calls it) |
| `make bench` | builds the testbench in Verilator and runs all twelve runs |
| `make model` | the Murphi models of the merge's order and credit protocol (outside CI) |
| `make -j3 signoff` | both levels from the RTL to GDS, `signoff run` on each (the partition first; `SIGNOFF_FLAGS=--release` applies the release bars), the top's hand-off views and our own hand-off checks, the standalone SDC, power and the stricter antenna deck |
| `make carrier-place`, `make carrier-cts`, `make carrier-route`, `make carrier-gds`, `make carrier-views` | the partition's stages, each from the one before |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | the top's stages; they build the partition's views first |
| `make views` | the top's hand-off views in `build/views`: GDS, LEF, netlist, SDC, and SPEF and Liberty of each corner |
| `make handoff` | flat timing of both levels with the clock and per-lane skew report, the TopMetal2 check and the routed floorplan check, each also on a bad input |
| `make antenna-strict` | the stricter antenna deck on both levels' final GDS; fails on a gate over a ratio of 220 |
| `make sdc`, `make sdc-check` | the standalone SDC of both levels, one a mode and corner, each checked alone in `sta` against the project SDC |
| `make power` | power of both levels and of the block at slow, typical and fast from sign-off's workload activity |
| `make release` | the hand-off package in `build/release/brx-1.0`: both levels' GDS, abstracts, timing models, SPEF and routed databases, the per-lane skew report, the integration notes and a MANIFEST with each level's sign-off verdict |
| `make scan-sim`, `make x-check` | the scan shift through every chain, and the four-state run after reset |

`make check` runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, places the partition and holds it to its constraints, macros and
supplies (`scripts/ci_place_check.tcl`), runs `signoff run --early` on the
placed partition and on the top's synthesized netlist, and checks the
floorplan and scan targets (`scripts/check_floorplan.tcl`). Each of our own
gates is also run on a bad input from `tests/cases/` and must fail there.

Build results go to `build/`, which is never committed. Stages rerun when the
content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `carrier/` the partition, `top/` the top |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit testbenches and our own test inputs (`tests/cases/`) |
| `model/` | Murphi models |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS synthesis settings and our own Tcl stages, by level |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, verification, protocol model |
| `runs/` | the table of runs and a record of each |
