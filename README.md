# Secchia-BRX bonding receiver

`brx` is the four-carrier bonding receiver of a backhaul indoor-unit chip, in
IHP SG13G2. Four demodulators send fragments over source-synchronous 16-bit
ports. Each carrier partition (`brx_carrier`, one hardened block placed four
times) captures its port, checks headers, tracks the carrier's delay and
holds the fragments in a delay line of two 512x64 SRAMs until they are due.
The top merges the four streams in timestamp order at 117.5 MHz, buffers them
in a frame store of four SRAMs and sends packets to the packet switch on a
64-bit valid/ready egress. A request/acknowledge register port on its own
clock controls it. The design is described in
[Bonding receiver specification](doc/specification.rst), and its ports and
registers in [Interface of the bonding receiver](doc/interface.rst).

![Routed top of brx-2.1, run t38](runs/brx_compact_routed.png)

The routed top of brx-2.1 (run t38, the compact layout, as in brx-2.0)
shows the entry region at the west end, P0 and P1, the frame
store around the merge band, P2 and P3 mirrored, and the spine along the
north edge.

**brx-2.1 is released.** brx-2.1 is brx-2.0's outline, pins, budgets, SDC
and `ID` (`0x42525802`, so software can not tell the two apart by it)
with three faults of its function mended in the RTL of both levels: the first fragment after every reset was lost when a
demodulator had stopped its clock, a carrier exactly `HOLD_SPAN` behind
could be overtaken, and a beat captured during a carrier or core reset was
stored when the carrier clock was slow (below about 58.75 MHz) or stopped
high. The carrier FIFO leaves reset on `core_clk`, the target's floor
carries `GUARD`, and an arming flop lets the FIFO store only beats whose
rising edge of `rx_clkN` came with its write side out of reset. The
testbench tests all three; the test of the third fails on the RTL before
its mend and passes after. Both levels were laid out from that RTL (c21 at 3b2230f, t38 with the
antenna ECO of 63897a3). Each gives SIGNOFF PASS recorded and
`signoff run --release` passes on both, every own check passes, and
`signoff/pending` is empty. The figures below are c21's and t38's where
the row names them. The runs are in
[Release brx-2.1](runs/release_brx-2.1.rst) and
[Receive mends](runs/receive_mends.rst) (c20, t37, t37a, the first two
mends).

brx-2.0 (c19, t36) was brx-1.2's function in a lower, wider partition and a
shorter strip: 6,142.56 x 1,228.50 um (7,546,135 um2) against brx-1.1's
6,426.24 x 1,285.20 um (8,259,004 um2), 8.6% less. Its runs and a
before-and-after table against brx-1.1 are in
[Release brx-2.0](runs/release_brx-2.0.rst), the builds before it in
[Compact layout, builds before the release](runs/compact_brx-2.0.rst),
and the physical plan is derived in [Physical design](doc/physical_design.rst).
Every mask layer of brx-2.0 was new; function, pins, pin order, edges,
budgets and SDC were brx-1.2's ([Integration notes](doc/integration.rst)).

brx-1.1's layout and its metal-only revision 2 (brx-1.2) are built from
commit a668660 (`make -j3 signoff-brx-1.2`), because `rtl/` now holds
revision 2. Their patch and scripts stay in the tree for that commit and
are read by no make target here: `eco/rev2_rtl.patch`,
`eco/base_rtl.sha256`, `flow/top/eco_rev2.tcl`, `scripts/mask_diff.py`,
`scripts/eco_report.py`, `signoff/brx.toml`, `signoff/brx_rev2.toml`,
`signoff/brx_carrier.toml` and `designs/brx_rev2.json`. brx-1.2's runs are
in [Release brx-1.2](runs/release_brx-1.2.rst) and the change in
[ECO of layout revision 2](runs/eco_brx-1.2.rst).

## Targets

Figures are sign-off's, on extracted wires with propagated clocks, 5% OCV
and the specification's uncertainties, with setup at the slow corner
(1.08 V, 125 C) and hold at the worst corner, for brx-2.1 (partition c21,
top t38) where the run column names them, and for brx-2.0 (c19, t36)
elsewhere. Global-route figures are the flow's own, flat figures come from
`make handoff`, which times both levels together, and cycle counts from
the bench run `workload`. The runs are listed in [Runs](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup / hold, partition | slack >= 0 at 8.51 ns | +0.912 / +0.056 ns | c21 |
| setup / hold, top | slack >= 0 at 8.51 ns | +0.128 / +0.091 ns (+0.075 ns setup at global route) | t38 |
| clock-pin slew at the registers | <= 150 ps (typical) | 99 ps, and 146 ps at slow after the ECO stages | t38 |
| core_clk insertion / top register spread at global route | <= 5.1 / 0.8 ns | 4.71 / 0.47 ns (slow) | t38 |
| core_clk insertion from the top port, flat | <= 5.1 ns | 4.82 ns (slow) | t38 |
| core_clk skew, block / partition, flat | <= 0.8 / 0.5 ns | 0.715 / 0.475 ns (slow) | t38 |
| rx_clk insertion from the top port, flat | <= 2.7 ns | 1.33 ns (slow) | t38 |
| lane spread over 17 capture flops, flat | <= 0.6 ns at both corners | 0.100 ns late / 0.077 ns early at slow, 0.031 / 0.023 ns at fast | t38 |
| static IR drop per rail, partition / top | 1.5% / 1.5% | 0.076% / 0.088% | c21, t38 |
| merge load, four carriers at 100 MHz | >= 85% | 85.11% | bench, t38 |
| release to first egress word, no contention | <= 18 cycles | 16 cycles | bench, t38 |
| delay-line read to egress, no contention | <= 11 cycles | 10 cycles | bench, t38 |
| power, `workload` activity, each copy at its own | | 102.5 / 126.6 / 156.5 mW at slow / typical / fast | t38, c21 |
| partition utilization at the floorplan | 52% | 51.7% | c21 |
| partition outline | <= 970,000 um2 | 1,038.72 x 933.66 um (969,811 um2) | c21 |
| top outline | <= 8,260,000 um2 (goal 7,600,000) | 6,142.56 x 1,228.50 um (7,546,135 um2) | t38 |
| channels between partitions | <= 40 um | 20.16 um | t38 |
| frame-store SRAM lead over the capture row (plan) | 0.45 ns | 0.586 / 0.565 / 0.406 / 0.453 ns, FS0 to FS3 (slow) | t38 |
| cells at synthesis, no buffers or ties, partition / top | about 15,000 / 14,000 | 15,001 / 15,958 | c19, t36 |
| scan chains, four a level within 10% | | 830/831/830/831 and 1225/1225/1225/1225 | c21, t38 |
| line / branch coverage, partition / top | 90% / 90% | 100% / 99.6%, 100% / 99.8% | c21, t38 |
| mutants caught (all / control), partition / top | 85% / 70% | 90% / 100%, 100% / 100% | c21, t38 |

brx-1.1's figures (c16, t32) stand beside these in the before-and-after
table of [Release brx-2.0](runs/release_brx-2.0.rst). brx-1.2's top (e5)
keeps t32's layout but for the metal change: setup +0.075 ns, hold
+0.065 ns, block skew 0.602 ns, IR drop 0.112%, and 102.8 / 127.0 /
157.1 mW with each copy at its own activity.

## Releases

| release | commit | signed off by | top setup / hold | package |
|---|---|---|---|---|
| brx-2.1 | 3b2230f to the top's clock ECO and 63897a3 from its antenna ECO, in one build; `--release` runs at d31b7c6 and f87ef6e; gathered at 8c5f00f | c21, t38 | +0.128 / +0.091 ns | 35 files, [MANIFEST](runs/release_brx-2.1.MANIFEST) |
| brx-2.0 | 79a36b3 (clean run begun at bf96540 in the same build), gathered at 544fa2a | c19, t36 | +0.083 / +0.049 ns | 35 files, [MANIFEST](runs/release_brx-2.0.MANIFEST) |
| brx-1.2 | 7c53af4, gathered at 6167e67 | c17, e5 (on t33) | +0.075 / +0.065 ns | 37 files, [MANIFEST](runs/release_brx-1.2.MANIFEST) |
| brx-1.1 | 2e0e5ee, gathered at 03be33c | c16, t32 | +0.075 / +0.065 ns | 35 files, [MANIFEST](runs/release_brx-1.1.MANIFEST) |
| brx-1.0 | ba1a815, flow of 5d50e3b | c8, t24 | +0.044 / +0.071 ns | 27 files, [MANIFEST](runs/release_brx-1.0.MANIFEST) |

The runs behind each release are recorded in [Release brx-2.1](runs/release_brx-2.1.rst),
[Release brx-2.0](runs/release_brx-2.0.rst),
[Release brx-1.2](runs/release_brx-1.2.rst)
and [Release brx-1.1](runs/release_brx-1.1.rst), and what each release
closed and left open there and in [Repository](doc/repository.rst),
section Releases.

## Open items and known weaknesses

Each item is described in [Open items and known weaknesses](doc/open_items.rst).

* FS2's SRAM lead is 0.406 ns in t38, below the plan's 0.45 ns.
* The FIFO's reset crossing into the carrier clock and the arming flop is listed as scheme `other`, taken on its reason.
* The first stage of the FIFO's reset synchronizer stuck at 1 survives the partition's mutants, with a written reason and no case.
* The second mutant draw (`--seed 2`) has not been run on brx-2.1's RTL.
* The settings can give a carrier that returns ahead a floor beyond `RELEASE_LIMIT`, and the specification sets no limit for it.

* brx-1.2's package holds brx-1.1's partition bytes only where brx-1.1's package is at hand.
* brx-1.1's and brx-1.2's frame-store SRAMs lead their capture rows by less than 0.45 ns at FS0 to FS2.
* Sign-off's antenna check misses nets across the partition edge.
* Each ECO round adds 15 to 80 diodes at the partition edge.
* The ECO did not repeat between t28 and t29.
* The top's route stage leaves clock-pin slew to the ECO.
* The standalone SDC cover the slow and fast corners only.
* A few mutants have no case, each with a written reason.
* CI shifts the partition's scan chains on its placed database only.
* Each detailed route reads its guides back from a file (DRT-0352).
* The partition's DRC run leaves out the density rules.
* `signoff`'s mutants check fails now and then ("Text file busy").
* The spine carries 561 nets at 73% of the adjusted tracks.
* The metal revision's ECO routes all 255 clock trunk nets afresh.
* brx-2.0: FS3's SRAM leads its capture row by 0.441 ns, 9 ps short of the plan's 0.45 ns.
* brx-2.0: the stricter antenna deck flags four gate shapes inside the partition's SRAMs between 200 and 220 (none over 220).
* brx-2.0: a capture-row pad is never removed, in place of a cause in the incremental global route that was not found.

## Tools

The project needs `signoff` (the installed sign-off command), OpenROAD with
OpenSTA (`sta`) and OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, SymbiYosys with z3 and Yosys's ABC (`make counter-proof`,
`make write-buffer-proof`) and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
needs rumur (Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make -j3 check` | the test command, which CI runs (`.ci/run` calls it) |
| `make bench` | the testbench in Verilator, all twelve runs |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make -j3 signoff` | the compact layout (brx-2.1, `LAYOUT=compact`, the default): both levels from RTL to GDS in `build/compact`, `signoff run` on `brx_carrier-compact` and `brx-compact`, our own hand-off checks |
| `make release` | the hand-off package of brx-2.1 in `build/compact/release/brx-2.1` (GDS, LEF, Liberty, netlist, SPEF, SDC and databases of both levels, flat clock and lane reports, MANIFEST) |

`make check` runs the bench, coverage and mutants of `brx_carrier-compact`
and `brx-compact`, both on `rtl/`.

Every target, what `make check` runs, the build folder and the
repository's layout are described in [Repository](doc/repository.rst).
