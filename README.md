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

![Placed top, run t4](runs/brx_place.png)

The picture shows the placed top (run t4): the west entry region, P0 and P1,
the middle section with the four frame-store SRAMs standing on end around
the merge band, P2 and P3 mirrored, and the spine along the north edge.

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing and GDS of the partition are in progress, and the
top ends at placement. `signoff/pending` lists what fails.

## Targets

Slow corner, 1.08 V, 125 C, 5% OCV, ideal clocks unless stated. The figures
come from the files of commit 4782a18 (the partition's RTL and flow have not
changed since runs h1 and c2, and a CI run with the later carrier-reset
constraint gave the same placed slack) and from the runs recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup, partition | slack >= 0 at 8.51 ns | +1.076 ns placed | c2 |
| core_clk setup, top | slack >= 0 at 8.51 ns | -0.36 ns placed (time base add) | t4 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | not measured after a tree | |
| merge load, four carriers at 100 MHz | >= 85% | 85.11% | bench `workload` |
| release to first egress word, no contention | <= 18 cycles at the ports (10 from the SRAM read, limit 11) | 16 cycles | bench `workload` |
| partition utilization | 52% | 51.8% at the floorplan, 55.0% placed | c2 |
| channels between partitions | <= 40 um | 20.16 um | t4 |
| egress output delay 3.8 ns, ready input delay 3.4 ns | slack >= 0 | +2.98 ns, +1.54 ns placed | t4 |
| register port 8 ns each way | slack >= 0 | +4.95 ns or more placed | t4 |
| carrier ports 1.5 / 4.5 ns at the pins | slack >= 0 | constrained, not measured after a tree | |
| lane spread, data minus clock, 17 flops | <= 0.6 ns | not measured yet | |
| rx_clk insertion from the top port | <= 2.7 ns | not measured yet | |
| core_clk insertion / skew block / skew partition | 5.1 / 0.8 / 0.5 ns | not measured yet | |
| static IR drop per rail | 1.5% partition + 1.5% top | not measured yet | |
| partition cells at first synthesis | about 15,000 | 14,918 (history depth 12) | h1 |
| top cells at synthesis | about 14,000 | 15,405 | t4 |
| scan chains, four a level within 10% | | 831/831/831/832 and 1225/1225/1224/1225 | c2, t4 |
| mutants caught (all / control) | 85% / 70% | 90% (27 of 30) / 70% (14 of 20) | `signoff --only mutants` on commit ccdf281 |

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
| `make carrier-place`, `make top-place` | each level through placement |
| `make carrier-route`, `make carrier-gds`, `make carrier-views` | the partition after placement |
| `make picture` | the placement picture above |

`make check` runs `signoff run --only lock,design,bench,mutants` on both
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
