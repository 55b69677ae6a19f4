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

![Routed top, run t24](runs/brx_routed.png)

The picture shows the routed top (run t24): the west entry region, P0 and
P1, the middle section with the four frame-store SRAMs standing on end
around the merge band, P2 and P3 mirrored, and the spine along the north
edge.

**Status: signed off.** Both levels are routed to GDS and pass sign-off
with every check run and nothing pending. The partition `brx_carrier`
passes in run c8 and the top `brx` in run t24 (`SIGNOFF PASS`, both rows
in `runs/signoff.csv`). t24 was built by make from the flow of commit
5d50e3b, ECO stages included (`runs/top_eco.rst`). On t24's databases
`make handoff` passes flat setup and hold in both modes at both corners,
and the scan shift and the four-state run after reset pass. `make
release` gathered the hand-off package `brx-1.0` from t24; its MANIFEST is
`runs/release_brx-1.0.MANIFEST`. The RTL is frozen, with one change since
(see below).

## Release brx-1.0

| | |
|---|---|
| package | `brx-1.0`, 27 files, from `make release`; MANIFEST in `runs/release_brx-1.0.MANIFEST` |
| commit | ba1a815 (gathered with no change against it); flow of 5d50e3b |
| signed off by | c8 (`brx_carrier`) and t24 (`brx`), each `SIGNOFF PASS`; `signoff run --release` passes on both levels on c836ce4 |
| closed | every sign-off check at both levels, nothing pending; `make handoff`, the top's scan shift and `make x-check` on t24 |
| open | the weaknesses below: setup margin on the SRAM read path, the strict antenna deck, the partition's views on nominal wires, and the figures below that are not yet measured |

Not yet measured: the delay-line read to the egress port (the
specification's 10 cycles against the limit of 11) as a figure of its own
in the bench, and power at each corner; sign-off reports power at one
corner (126.2 mW in t24, typical corner, on the bench run `workload`).

## Targets

Sign-off figures are on extracted wires with propagated clocks, 5% OCV and
the specification's uncertainties; setup at the slow corner (1.08 V,
125 C), hold at the worst of slow, typical and fast. Global-route figures
are the flow's own, on the global router's wire estimate. Flat figures come
from `make handoff`, which times both levels' sign-off netlists and SPEF
together in `sta`. Each run is recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, partition | slack >= 0 at 8.51 ns | +0.585 ns | c8 sign-off |
| hold, partition | slack >= 0 | +0.041 ns (fast) | c8 sign-off |
| core_clk setup, top | slack >= 0 at 8.51 ns | +0.044 ns at sign-off; +0.082 ns at global route | t24, t18 route stage |
| hold, top | slack >= 0 | +0.071 ns at sign-off, fast | t24 |
| clock-pin slew at the registers | <= 150 ps (typical) | pass at sign-off; 121 ps at the slow corner at global route | t24, t18 route stage |
| core_clk insertion / block spread, global-route estimate | <= 5.1 / 0.8 ns | 4.57 / 0.44 ns (slow) | t17 route stage (t18 to t24 share its tree) |
| core_clk insertion from the top port | <= 5.1 ns | 4.67 ns (slow) | t24, `make handoff` |
| core_clk skew, block / partition | <= 0.8 / 0.5 ns | 0.686 / 0.453 ns (slow) | t24, `make handoff` |
| rx_clk insertion from the top port, four instances | <= 2.7 ns | 1.33 ns (slow) | t24, `make handoff` |
| lane spread, data minus clock, 17 flops | <= 0.6 ns at both corners | 0.08 ns slow, 0.02 ns fast | t24, `make handoff` |
| static IR drop per rail | 1.5% partition + 1.5% top | 0.074% partition, 0.080% top | c8, t24 sign-off |
| merge load, four carriers at 100 MHz | >= 85% | 85.11% | bench `workload` |
| release to first egress word, no contention | <= 18 cycles at the ports | 16 cycles | bench `workload` |
| partition utilization | 52% | 51.8% at the floorplan | c2, c8 |
| partition outline | <= 970,000 um2 | 978.72 x 990.36 um (969,285 um2) | c8 |
| top outline | <= 8,260,000 um2 | 6426.24 x 1285.20 um (8,258,804 um2) | t4 onwards |
| channels between partitions | <= 40 um | 20.16 um | t4 |
| partition cells at first synthesis | about 15,000 | 14,918 (history depth 12) | h1 |
| top cells at synthesis | about 14,000 | 15,405 | t4 |
| scan chains, four a level within 10% | | 831/832/831/832 and 1225/1225/1224/1225 | c7, t4 |
| line / branch coverage | 90% / 90% | 100% / 99.8% top, 100% / 99.6% partition | c8 sign-off, `make check` |
| mutants caught (all / control), default draw | 85% / 70% | 100% / 100% top, 97% / 100% partition | CI dry run of commit ad09279, c8 sign-off |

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

* Setup at the top is met by 0.044 ns at slow, on FS2's read path. The
  clock ECO stage pads the frame-store SRAMs' clocks so that the block's
  core_clk skew stays under 0.8 ns, which leaves the SRAMs 0.36 to 0.42 ns
  ahead of their capture rows against the 0.45 ns that the route stage
  aims for. Bringing the top's latest register groups earlier would give
  the lead back; that needs a run from the placement (`runs/top_eco.rst`).
* Sign-off times the slow corner with the extraction rules' capacitance
  times 1.12 and the fast corner with 0.88. The ECO's extraction does the
  same since t20, and t21's and t24's setup and hold at sign-off equal the
  ECO's to the picosecond. The route stage still estimates with the
  nominal fit of `flow/top/layer_rc.tcl`.
* Cells stand in the 40 um channel between FS2 and FS3, and their nets to
  the middle region run round FS2; the ECO splits them. Keeping cells out
  of the SRAM channels needs a run from the placement.
* The stricter antenna deck of the sign-off tool's closing help, run by
  hand, finds 92 gates on t24's GDS (98 on t21's), 58 of them with a ratio
  over 220 (66 on t21's), worst 985, counted by the largest ratio that the
  report gives a gate. Sign-off's antenna check passes. Diodes beside the
  partitions' inputs before global routing are the fix, and not yet made.
* The partition's timing views are written on nominal wires at every
  corner. Written in a scratch folder with sign-off's corner scaling, the
  views differ by up to 75 ps in clock-to-output and 28 ps in setup at slow
  (`reg_rdata[5]`, `reg_addr[7]`), and by up to 32 ps at fast, where the
  nominal view is the slower one. The top's sign-off times the partitions
  by these views; `make handoff` times both levels flat on sign-off's own
  SPEF and passes (t24: setup +0.044 ns at slow, hold +0.050 ns at fast).
  Changing the views reruns the top from synthesis. The top's views carry
  sign-off's corner scaling and were written from t24.
* `flow/top/eco_clock.tcl` repeats the incremental placement and routing
  of a round of `flow/top/eco.tcl` (about 70 lines, found by the
  `duplicates` tool). Moving that round into one procedure changes
  `eco.tcl`, whose content keys the ECO stages, and so reruns both ECO
  stages and the clock ECO; it is left for the next run from the route
  stage.
* `make scan-sim` shifts the top's four chains on its final database since
  t23 (the partition's on its placed one), and `make x-check` runs in CI.
* Four gcells over FS2 have no horizontal track left, and the global
  router's incremental pass after repair routes four of FS3's nets through
  them. A fresh global route moves FS3's nets round the macro and breaks
  their timing (t14, t15). The route stage leaves up to ten such gcells to
  the detailed router, which finished at 0 violations in t16 to t18. The cause
  lies in FS3's capture row standing in the band beyond FS2.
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
* Flat timing on t10 with c7 missed shift setup by 2.2 ns on `scan_in`
  into the far partitions, before the scan input budget changed; on t19
  flat shift timing meets setup at slow (`runs/handoff.rst`).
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
| `make signoff` | both levels from the RTL to GDS, `signoff run` on each (the partition first), the top's hand-off views and our own hand-off checks |
| `make carrier-place`, `make carrier-cts`, `make carrier-route`, `make carrier-gds`, `make carrier-views` | the partition's stages, each from the one before |
| `make top-place`, `make top-cts`, `make top-route`, `make top-gds` | the top's stages; they build the partition's views first |
| `make views` | the top's hand-off views in `build/views`: GDS, LEF, netlist, SDC, and SPEF and Liberty of each corner |
| `make handoff` | flat timing of both levels with the clock and per-lane skew report, the TopMetal2 check and the routed floorplan check, each also on a bad input |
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
