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

![Routed top of brx-1.2, run e5](runs/brx_routed.png)

The routed top of brx-1.2 (run e5, layout revision 2 on t33) shows the
entry region at the west end, P0 and P1, the frame store around the merge
band, P2 and P3 mirrored, and the spine along the north edge.

**Status: brx-2.0, the compact derivative, is not signed off yet.** Its
first build (c18, t34; [Compact layout, first build](runs/compact_brx-2.0.rst))
puts the block in 6,142.56 x 1,228.50 um (7,546,135 um2, against 8,259,004
for brx-1.1). The compact partition signs off. The compact top passes every
sign-off check but one: a net to the output port `cfg_rdata[26]` carries
317.6 fF against 300, which `signoff/pending` lists. The physical plan is
derived in [Physical design](doc/physical_design.rst).

**brx-1.2 is released.** brx-1.2 is layout revision 2, a metal-only
change to brx-1.1's top (register `EGRESS_HELD`, `ID` `0x42525802`). One
clean `make signoff` of 7c53af4 rebuilt brx-1.1's layout from its own RTL
(c17, t33; t33's clock ECO report, DEF and netlist equal t32's), patched it
by reconnecting 16 spare cells (e5) and gave SIGNOFF PASS on the partition
and the revision, with every own check passing. Only Metal1 to Metal5 and
Via1 to Via4 change (`make mask-diff`), and the package carries brx-1.1's
partition files. The runs are recorded in [Release brx-1.2](runs/release_brx-1.2.rst)
and the change in [ECO of layout revision 2](runs/eco_brx-1.2.rst). brx-1.1
stays buildable from its commit 2e0e5ee.

## Targets

Figures are sign-off's, on extracted wires with propagated clocks, 5% OCV
and the specification's uncertainties, with setup at the slow corner
(1.08 V, 125 C) and hold at the worst corner. Global-route figures are the
flow's own, flat figures come from `make handoff`, which times both levels
together, and cycle counts from the bench run `workload`. The runs are listed in [Runs](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup / hold, partition | slack >= 0 at 8.51 ns | +1.062 / +0.083 ns | c16 |
| setup / hold, top | slack >= 0 at 8.51 ns | +0.075 / +0.065 ns (+0.097 ns setup at global route) | t32 |
| clock-pin slew at the registers | <= 150 ps (typical) | 93 ps, and 139 ps at slow after the clock ECO | t32 |
| core_clk insertion / top register spread at global route | <= 5.1 / 0.8 ns | 4.51 / 0.42 ns (slow) | t32 |
| core_clk insertion from the top port, flat | <= 5.1 ns | 4.65 ns (slow) | t32 |
| core_clk skew, block / partition, flat | <= 0.8 / 0.5 ns | 0.721 / 0.371 ns (slow) | t32 |
| rx_clk insertion from the top port, flat | <= 2.7 ns | 1.34 ns (slow) | t32 |
| lane spread over 17 capture flops, flat | <= 0.6 ns at both corners | 0.09 ns slow, 0.03 ns fast | t32 |
| static IR drop per rail, partition / top | 1.5% / 1.5% | 0.078% / 0.111% | c16, t32 |
| merge load, four carriers at 100 MHz | >= 85% | 85.11% | bench, t32 |
| release to first egress word, no contention | <= 18 cycles | 16 cycles | bench, t32 |
| delay-line read to egress, no contention | <= 11 cycles | 10 cycles | bench, t32 |
| power, `workload` activity | | 103.0 / 127.3 / 157.5 mW at slow / typical / fast | t32, c16 |
| partition utilization at the floorplan | 52% | 51.9% | c16 |
| partition outline | <= 970,000 um2 | 978.72 x 990.36 um (969,285 um2) | c16 |
| top outline | <= 8,260,000 um2 | 6426.24 x 1285.20 um (8,259,004 um2) | t32 |
| channels between partitions | <= 40 um | 20.16 um | t32 |
| cells at synthesis, no buffers or ties, partition / top | about 15,000 / 14,000 | 15,001 / 16,224 | c16, t32 |
| scan chains, four a level within 10% | | 831/832/831/832 and 1225/1225/1224/1225 | c16, t32 |
| line / branch coverage, partition / top | 90% / 90% | 100% / 99.6%, 100% / 99.8% | c16, t32 |
| mutants caught (all / control), partition / top | 85% / 70% | 97% / 100%, 100% / 100% | c16, t32 |

brx-1.2's top (e5) keeps t32's layout but for the metal change. Its
sign-off gives setup +0.075 ns and hold +0.065 ns, block skew 0.602 ns
and IR drop 0.112%, and `make power` gives 102.8 / 127.0 / 157.1 mW at
slow / typical / fast, with each partition copy at its own activity. Its
partition figures are c17's, equal to c16's. The other figures above are
t32's and c16's.

## Releases

| release | commit | signed off by | top setup / hold | package |
|---|---|---|---|---|
| brx-1.2 | 7c53af4, gathered at 6167e67 | c17, e5 (on t33) | +0.075 / +0.065 ns | 37 files, [MANIFEST](runs/release_brx-1.2.MANIFEST) |
| brx-1.1 | 2e0e5ee, gathered at 03be33c | c16, t32 | +0.075 / +0.065 ns | 35 files, [MANIFEST](runs/release_brx-1.1.MANIFEST) |
| brx-1.0 | ba1a815, flow of 5d50e3b | c8, t24 | +0.044 / +0.071 ns | 27 files, [MANIFEST](runs/release_brx-1.0.MANIFEST) |

The runs behind each release are recorded in [Release brx-1.2](runs/release_brx-1.2.rst)
and [Release brx-1.1](runs/release_brx-1.1.rst), and what each release
closed and left open there and in [Repository](doc/repository.rst),
section Releases.

## Open items and known weaknesses

Each item is described in [Open items and known weaknesses](doc/open_items.rst).

* brx-1.2's package holds brx-1.1's partition bytes only where brx-1.1's package is at hand.
* The frame-store SRAMs lead their capture rows by less than 0.45 ns at FS0 to FS2.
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
* brx-2.0's top: one net to an output port over 300 fF, since the ECO splits only nets with cell loads.
* brx-2.0's frame-store SRAMs lead their capture rows by 0.26 to 0.43 ns.
* brx-2.0: the stricter antenna deck flags gates between 200 and 220 (4 in the partition, 6 at the top).

## Tools

The project needs `signoff` (the installed sign-off command), OpenROAD with
OpenSTA (`sta`) and OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, SymbiYosys with z3 (`make counter-proof`) and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur
(Debian package `rumur`).

## Use

| command | what it does |
|---|---|
| `make -j3 check` | the test command, which CI runs (`.ci/run` calls it) |
| `make bench` | the testbench in Verilator, all twelve runs |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make -j3 signoff` | the compact layout (brx-2.0, `LAYOUT=compact`, the default): both levels from RTL to GDS in `build/compact`, `signoff run` on `brx_carrier-compact` and `brx-compact`, our own hand-off checks |
| `make -j3 signoff-brx-1.2` | brx-1.2 (`LAYOUT=base`): brx-1.1's layout from its RTL in `build/`, patched to layout revision 2 (`make rev2-eco` on the RTL copy of `make rev2-rtl`), `signoff run` on the partition and the revision, our own hand-off checks on the revision |
| `make LAYOUT=base signoff-base` | `signoff run` on brx-1.1's top layout (`signoff/brx.toml`) |
| `make LAYOUT=base mask-diff` | the layers in which the revision's top GDS differs from brx-1.1's; fails on any but metal and via |
| `make LAYOUT=base release RELEASE_NAME=brx-1.2 PARTITION_FROM=...` | the hand-off package in `build/release/brx-1.2`, with brx-1.1's partition files (see [Repository](doc/repository.rst)); brx-1.1's is built from its commit |

`make check` runs each bench once for the RTL it tests. `brx_carrier-compact`
has the partition's design file, so `brx_carrier`'s bench, coverage and
mutants cover it, and `brx-compact` has the revision's, so `brx-rev2`'s
cover it. brx-1.1's top (`brx`) runs its bench on `rtl/` itself.

Every target, what `make check` runs, the build folder and the
repository's layout are described in [Repository](doc/repository.rst).
