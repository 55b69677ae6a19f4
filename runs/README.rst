Runs
====

Every run that decided something, in the order it was made. Figures are at
the slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, with
ideal clocks before the tree. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - c1
     - ``brx_carrier``, depth 16
     - detailed placement
     - +1.025
     - 0
     - +0.031
     - not routed
     - not run
     - 363k um2 placed, die 978.7 x 1013.0 um
   * - h1
     - ``brx_carrier``, depth 8, 12, 16, 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 14,651 / 14,918 / 15,345 / 16,164 cells
   * - c2
     - ``brx_carrier``, depth 12
     - detailed placement
     - +1.076
     - 0
     - +0.073
     - not routed
     - not run
     - 351k um2 placed, die 978.7 x 990.4 um
   * - t1
     - ``brx``
     - detailed placement
     - -0.94
     - -4.45
     - not judged
     - 5,244 (trial global route)
     - not run
     - 
   * - t2
     - ``brx``
     - detailed placement
     - -2.16
     - -3.49
     - not judged
     - 
     - not run
     - 
   * - t3
     - ``brx``
     - detailed placement
     - -0.13
     - -0.15
     - not judged
     - 0.0%, 3 gcells (trial global route)
     - not run
     - 483k um2 placed, die 6426.2 x 1285.2 um
   * - t4
     - ``brx``, merge compare on the sign of (b - a)
     - detailed placement
     - -0.36
     - -0.96
     - not judged
     - not run
     - not run
     - 473k um2 placed, die 6426.2 x 1285.2 um
   * - c6
     - ``brx_carrier``, routed
     - GDS, sign-off
     - +0.605
     - 0
     - +0.061
     - 0
     - 0
     - 401k um2, die 978.7 x 990.4 um
   * - c7
     - ``brx_carrier``, FIFO drops to the next strobe
     - GDS, sign-off
     - +0.585
     - 0
     - +0.041
     - 0
     - 0
     - 401k um2, die 978.7 x 990.4 um
   * - t5
     - ``brx``, routed partition views, own clock trees
     - global route
     - -0.10 (placed)
     - -0.10 (placed)
     - +0.09 (tree)
     - 105 (Metal3 to Metal5, by FS2 and FS3)
     - not run
     - 
   * - t6
     - ``brx``, Metal4 and Metal5 kept freer
     - global route
     - -4.47
     - 
     - -2.63
     - 1
     - not run
     - 
   * - t7
     - ``brx``, inner SRAMs' far-side cells in the band
     - global route
     - -0.527
     - 
     - 
     - 0
     - not run
     - 
   * - t8
     - ``brx``, no chain removal at global route
     - GDS, sign-off so_brx_1
     - -0.072
     - -0.133
     - -0.091 (func), -1.664 (shift)
     - 0
     - not run (router 5)
     - 559k um2 cells, 62.3% with macros
   * - t9
     - ``brx``, ECO on t8 and a new route
     - GDS, sign-off so_brx_2
     - -0.739
     - 
     - -0.063 (func, fast)
     - 0
     - not run (router about 9,800, patches lost)
     - 
   * - t10
     - ``brx``, t9's ECO saved ahead of its extraction
     - GDS, sign-off so_brx_t10
     - -0.739
     - -1.07
     - -0.063 (func, fast)
     - 0
     - 0 router markers; DRC clean (drc check on its GDS, later)
     - 562k um2, die 6426.2 x 1285.2 um
   * - c8
     - ``brx_carrier``, c7 on 4 threads, antenna areas in the abstract
     - GDS, sign-off
     - +0.585
     - 0
     - +0.041
     - 0
     - 0
     - 401k um2, die 978.7 x 990.4 um
   * - t11
     - ``brx``, carry-select time base, register-port box, three-corner hold
     - global route
     - +0.21 (placed)
     - 0 (placed)
     - 
     - 
     - not run
     - 
   * - t12
     - ``brx``, cfg_clk side in the box
     - clock tree (DPL-0036)
     - -2.76 (placed)
     - -32.7 (placed)
     - 
     - 
     - not run
     - 
   * - t13
     - ``brx``, far-side cells of all SRAMs, cfg_clk sinks split, SRAM lead 0.45 ns
     - global route (DRT-0352)
     - +0.375 (global route)
     - 0
     - +0.100 (fast)
     - 4 gcells
     - not run
     - 
   * - t14
     - ``brx``, fresh global route after repair
     - global route
     - -4.873 (global route)
     - -4.873
     - +0.092 (fast)
     - 0
     - not run
     - 
   * - t15
     - ``brx``, fresh route and repair, three rounds
     - global route
     - -5.654 (global route)
     - 
     - +0.098
     - 4 gcells
     - not run
     - 
   * - t16
     - ``brx``, guides read back before the detailed route
     - detailed route, antenna round (DRT-0352)
     - +0.375 (global route)
     - 0
     - +0.100 (fast)
     - 4 gcells
     - 0 router markers before the antenna repair
     - 
   * - t17
     - ``brx``, guides read back before every detailed route
     - GDS, sign-off so_brx_t17 (no drc, no function group)
     - -1.402
     - -14.1
     - +0.072
     - 4 gcells
     - 0 router markers
     - 572k um2, die 6426.2 x 1285.2 um
   * - t18
     - ``brx``, wire model fitted to t17's extraction; ECO on kept guides, extraction in its own session
     - GDS, sign-off so_brx_t18 (every check)
     - +0.108
     - 0
     - +0.100
     - 4 gcells
     - 8 open trunk nets, 11 minimum-area markers on them
     - 583k um2, die 6426.2 x 1285.2 um
   * - t19
     - ``brx``, t18's route stage; ECO routes the trunk afresh each round, splits nets from 250 fF
     - GDS, sign-off so_brx_t19 (no drc, no function group)
     - -0.561
     - -1.0
     - -0.057
     - 4 gcells
     - not run (routing check passes)
     - 589k um2, die 6426.2 x 1285.2 um
   * - t20
     - ``brx``, t18's route stage; ECO at sign-off's corner RC, nets cut into segments
     - ECO stage (four rounds), no GDS
     - +0.087
     - 0
     - +0.101
     - 4 gcells
     - not run
     - not reported
   * - t21
     - ``brx``, t18's route stage; ECO cuts round the first macro on the way, from pin positions
     - GDS, sign-off so_brx_t21full (every check)
     - +0.132
     - 0
     - +0.100
     - 4 gcells
     - 0 (drc passes)
     - 593k um2, die 6426.2 x 1285.2 um
   * - t22
     - ``brx``, t18's route stage; ECO clones clock drivers, splits SRAM loads and slew misses
     - GDS, sign-off so_brx_t22 (no drc, no function group)
     - +0.150
     - 0
     - +0.100
     - 4 gcells
     - not run (routing check passes)
     - 595k um2, die 6426.2 x 1285.2 um
   * - t23
     - ``brx``, t18's route stage; ECO moves antenna diodes with their loads
     - GDS, sign-off so_brx_t23full and a second run, both stopped in drc; ``make handoff`` fails the block's core_clk skew (1.002 ns)
     - +0.135 (ECO)
     - 0
     - +0.100 (ECO)
     - 4 gcells
     - not finished
     - not recorded, die 6426.2 x 1285.2 um
   * - t24
     - ``brx``, t23 with the clock ECO stage (SRAM taps back to their lead)
     - GDS, SIGNOFF PASS (build/signoff/brx, every check, recorded); ``make handoff`` passes
     - +0.044
     - 0
     - +0.071
     - 4 gcells
     - 0 (drc passes)
     - 594k um2, die 6426.2 x 1285.2 um
   * - c9
     - ``brx_carrier``, c8 with 220 spare cells and views on sign-off's RC
     - GDS, SIGNOFF PASS (build/signoff/brx_carrier, every check, recorded)
     - +0.579
     - 0
     - +0.057
     - 0
     - 0
     - 405k um2, die 978.7 x 990.4 um
   * - t25
     - ``brx``, from synthesis on c9: wide clock gates on their own tap, no placement in the SRAM channels, diodes at partition-output loads, corner RC at the route stage, spare cells
     - GDS, SIGNOFF PASS (build/signoff/brx, every check, recorded); ``make handoff`` passes; the stricter antenna deck fails (16 gates over 220)
     - +0.088
     - 0
     - +0.081
     - 0 gcells
     - 0 (drc passes)
     - 608k um2, die 6426.2 x 1285.2 um
   * - c10
     - ``brx_carrier``, from ``make -j3 signoff`` of 0ecb2f1 in a clean checkout: a diode beside every gate on a port's net
     - GDS, SIGNOFF PASS (recorded in that checkout only, then superseded); the stricter antenna deck passes alone
     - +0.571
     - 0
     - +0.038
     - 0
     - 0
     - 406k um2, die 978.7 x 990.4 um
   * - t26
     - ``brx``, the same run on c10: a diode beside every top gate on a net with a partition pin
     - GDS; the flow's own timing after the clock ECO +0.323 ns setup, +0.077 ns hold at fast; the stricter antenna deck fails on five hold buffers inside the partitions (14 gates, 10 over 220, worst 353.7); the run was stopped during sign-off
     - +0.323 (flow)
     - 0
     - +0.077 (flow)
     - 0 gcells
     - not run
     - die 6426.2 x 1285.2 um
   * - c11
     - ``brx_carrier``, clean run of d6372b1: fixed diodes at every signal pin from global placement
     - GDS, SIGNOFF FAIL: one spare tie net partly extracted, 13 pins over the slew limit, 69 output ports without their buffer; its top was stopped in the route stage
     - +0.532
     - 0
     - +0.044
     - 0
     - 0
     - 409k um2
   * - c12
     - ``brx_carrier``, diodes at the input pins only (0dd6df3), working build
     - GDS, SIGNOFF FAIL: 7 pins over the slew limit (1.355 ns), and the record check against c9
     - +0.827
     - 0
     - +0.067
     - 0
     - 0
     - 406k um2
   * - c13
     - ``brx_carrier``, c12 with slew repaired at a 50% margin (f74338f), working build
     - GDS, SIGNOFF FAIL: 4 pins over the slew limit (1.252 ns), and the record check against c9; the stricter deck passes alone and merged into t26
     - +0.969
     - 0
     - +0.074
     - 0
     - 0
     - 407k um2
   * - c14
     - ``brx_carrier``, from ``make -j3 signoff`` of 042962d in a clean checkout: the route stage's global-route estimate on the top's layer fit at sign-off's corner RC
     - GDS, SIGNOFF PASS (recorded), ``signoff run --release`` passes; the stricter antenna deck passes alone (no gate flagged)
     - +1.062
     - 0
     - +0.083
     - 0
     - 0
     - 410k um2, die 978.7 x 990.4 um
   * - t27
     - ``brx``, the same run on c14
     - GDS, SIGNOFF PASS (build/signoff/brx, every check, recorded); ``make handoff``, scan shift, four-state run, standalone SDC and power pass; the stricter antenna deck fails on two gates inside FS1 (251.2 on Metal3)
     - +0.037
     - 0
     - +0.068
     - 0 gcells
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - t28
     - ``brx``, t27's route and ECO stages run again from its ``cts.odb`` with a fixed diode at each logic-driven SRAM input (ee06d5c), on c14, outside a clean run
     - GDS; sign-off passes every check but record (315 excepted endpoints against t27's 317), so SIGNOFF FAIL; the stricter antenna deck passes with no gate flagged
     - +0.032
     - 0
     - +0.080
     - 0 gcells
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - c15
     - ``brx_carrier``, clean run of 77521d3 from an empty ``build/``
     - GDS, SIGNOFF PASS (recorded, the figures of c14 to the last digit), ``signoff run --release`` passes
     - +1.062
     - 0
     - +0.083
     - 0
     - 0
     - 410k um2, die 978.7 x 990.4 um
   * - t29
     - ``brx``, the same run on c15
     - GDS; the clock ECO ended at setup -0.012 ns at slow (flow's figure on extracted wires, FS3 ``capture_data[23]``); make stopped 5 minutes into the top's sign-off
     - -0.012 (flow)
     - -0.012 (flow)
     - +0.096 (flow)
     - 0 gcells
     - not run
     - 
   * - t30
     - ``brx``, t27's placement, clock tree and route stages of 6a79c1a with the wide tap from 450 um, outside a clean run
     - global route (detailed route stopped); +0.238 ns setup and +0.063 ns hold at global route, against t27's +0.150 and +0.094
     - +0.238 (GR)
     - 0
     - +0.063 (GR)
     - 0 gcells
     - not routed
     - 
   * - t31
     - ``brx``, t29's build with the clock ECO and the stages after it run again on 2e0e5ee (repair rounds on extracted wires after the clock round), on c15; not a clean run
     - GDS, SIGNOFF PASS (every check); the stricter antenna deck (no gate flagged), ``make handoff``, scan shift, four-state run, standalone SDC, power and the failure cases pass
     - +0.075
     - 0
     - +0.065
     - 0 gcells
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - c16
     - ``brx_carrier``, clean run of 2e0e5ee from an empty ``build/``
     - GDS, SIGNOFF PASS (recorded, the figures of c14 to the last digit), ``signoff run --release`` passes
     - +1.062
     - 0
     - +0.083
     - 0
     - 0
     - 410k um2, die 978.7 x 990.4 um
   * - t32
     - ``brx``, the same run on c16; the released top of brx-1.1
     - GDS, SIGNOFF PASS (every check, recorded, the figures of t31), ``signoff run --release`` passes; the stricter antenna deck flags no gate
     - +0.075
     - 0
     - +0.065
     - 0 gcells
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - e1
     - ``brx``, layout revision 2 on t32's final database, jumper repair before the detailed route
     - detailed route stuck at 4648 violations on the changed nets (the repair's wires taken as routed), then DRT-1231; stopped
     - 
     - 
     - 
     - 
     - 4648
     - 
   * - e2
     - ``brx``, e1 without the jumper repair
     - routed, 0 router violations; ``signoff --only``: equiv, rtl, frozen, slack pass; 15 trunk nets open, 1 antenna, the flag's SCD undriven
     - +0.075
     - 0
     - +0.055
     - 
     - opens on 15 trunk nets
     - 616k um2
   * - e3
     - ``brx``, revision 2 as ``flow/top/eco_rev2.tcl`` stands (read term beside the flag, jumper guides kept, trunk routed afresh)
     - GDS; sign-off (recorded): every check passes but ``levels``, whose partition run predates the RTL change; ``levels`` alone passes against c17's partition sign-off; stricter antenna deck flags no gate; scan shift passes
     - +0.075
     - 0
     - +0.065
     - 
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - e4
     - ``brx``, e3 again from the same start at eight threads
     - the same ``final.odb``, DEF, netlist and ECO reports as e3, to the byte
     - +0.075
     - 0
     - +0.065
     - 
     - 
     - 
   * - c17
     - ``brx_carrier``, clean run of bdb6267 from an empty ``build/`` (``/work/rel8``), signed off again at 7c53af4 in the same ``build/``
     - GDS, SIGNOFF PASS at bdb6267 and at 7c53af4 (recorded; ``runs/signoff.csv`` unchanged), ``signoff run --release`` passes; every partition file equals brx-1.1's (``scripts/partition_same.py``: the LEF, netlist, Liberty and SDC to the byte, the GDS per object, the SPEF but its date, the database but its source paths); the top's synthesis stopped once on an ORFS race (``mem_dump.py``) and was started again
     - +1.062
     - 0
     - +0.083
     - 0
     - 0
     - 410k um2, die 978.7 x 990.4 um
   * - t33
     - ``brx``, brx-1.1's top rebuilt in c17's clean run from the base RTL (bdb6267; synthesis again at 7c53af4, one job at a time, with the same netlist)
     - final database, not signed off on its own (its final DEF and netlist equal t32's, ``cmp``); its clock ECO report equals t32's to the byte (``make top-start-check``)
     - 
     - 
     - 
     - 
     - 
     - 616k um2, die 6426.2 x 1285.2 um
   * - e5
     - ``brx``, layout revision 2 by ``make rev2-eco`` on t33 in the clean run (7c53af4)
     - GDS, SIGNOFF PASS (recorded) and ``signoff run --release`` passes, every check run and nothing pending; final DEF and netlist equal e3's
     - +0.075
     - 0
     - +0.065
     - 
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - e6
     - ``brx``, layout revision 2 again on t33 (copied from the clean run), synthesized from the patched RTL copy of f5c622a
     - GDS, SIGNOFF PASS (recorded; ``runs/signoff.csv`` unchanged); final DEF, netlist and ECO reports equal e5's
     - +0.075
     - 0
     - +0.065
     - 
     - 0 (drc passes)
     - 616k um2, die 6426.2 x 1285.2 um
   * - c18
     - ``brx_carrier``, compact layout (240 um column), working build at e209d4b
     - GDS, SIGNOFF PASS (recorded), every check run
     - +0.932
     - 0
     - +0.081
     - 0
     - 0
     - 414k um2, die 1038.7 x 933.7 um
   * - t34
     - ``brx``, compact top on c18 from the revision's RTL copy, working build at e209d4b
     - GDS; sign-off fails on electrical alone (one net to ``cfg_rdata[26]`` at 317.6 fF, limit 300), drc passes
     - +0.101
     - 0
     - +0.045
     - 0
     - 0 (drc passes)
     - 614k um2, die 6142.6 x 1228.5 um
   * - t34a
     - ``brx``, clock ECO alone again on a copy of t34's second ECO database, capture rows padded (5f0f6e2's rule)
     - clock ECO; SRAM leads 0.441 to 0.551 ns at slow (flow's extraction), not carried on
     - +0.101
     - 0
     - +0.040
     - 
     - 
     - 
   * - t34b
     - ``brx``, as t34a with the SRAM targets a tolerance lower and rows padded only below the lead
     - clock ECO; SRAM leads 0.418 to 0.551 ns, not kept
     - 
     - 
     - 
     - 
     - 
     - 
   * - t35
     - ``brx``, ECO stages again on t34's routed database (port split, capture-row pads), working build, c18 rebuilt at bf96540
     - GDS at 79a36b3 (5f0f6e2 and 01cf5ae stopped in the final stage on an unrouted row-pad net); final DEF equals t36's
     - +0.083
     - 0
     - +0.049
     - 
     - 
     - 
   * - c19
     - ``brx_carrier``, compact layout, clean run begun at bf96540 (release brx-2.0)
     - GDS, SIGNOFF PASS (recorded) and ``--release`` PASS; final DEF equals c18's rebuild
     - +0.932
     - 0
     - +0.081
     - 0
     - 0
     - 414k um2, die 1038.7 x 933.7 um
   * - t36
     - ``brx``, compact top on c19, clean run ended at 79a36b3 (release brx-2.0)
     - GDS, SIGNOFF PASS (recorded) and ``--release`` PASS, every own check passes; final DEF equals t35's
     - +0.083
     - 0
     - +0.049
     - 0
     - 0 (drc passes)
     - 614k um2, die 6142.6 x 1228.5 um
   * - c20
     - ``brx_carrier``, compact layout of the mended RTL (FIFO reset on ``core_clk``), clean run at 6b176ca
     - GDS, SIGNOFF PASS (recorded) and ``--release`` PASS, both again with the testbench of 8171386
     - +0.685
     - 0
     - +0.097
     - 0
     - 0
     - 411k um2, die 1038.7 x 933.7 um
   * - t37
     - ``brx``, compact top of the mended RTL (hold floor with ``GUARD``) on c20, clean run at 6b176ca
     - GDS; sign-off passes 25 checks, drc, lvs, power, ir and levels not run (the partition's run had not ended); stricter antenna deck fails (four gate shapes at 300.9 and 351.8 on Metal2)
     - +0.016
     - 0
     - +0.059
     - 
     - 
     - die 6142.6 x 1228.5 um (cell area not read)
   * - t37a
     - ``brx``, t37 with the antenna ECO stage (a diode at partition input pins whose first gate is unprotected on Metal2), at 38b0634 with the testbench of 8171386
     - GDS, SIGNOFF PASS (recorded), every own check passes
     - +0.072
     - 0
     - +0.100
     - 0
     - 0 (drc passes)
     - 614k um2, die 6142.6 x 1228.5 um
   * - c21
     - ``brx_carrier``, compact layout with the capture's arming flop, clean run at 3b2230f (release brx-2.1)
     - GDS, SIGNOFF PASS (recorded) and ``--release`` PASS
     - +0.912
     - 0
     - +0.056
     - 0
     - 0
     - 411k um2, die 1038.7 x 933.7 um
   * - t38
     - ``brx``, compact top on c21, clean run at 3b2230f to the clock ECO, antenna ECO onward at 63897a3 (a second diode under the pin's Metal2) (release brx-2.1)
     - GDS, SIGNOFF PASS (recorded with ``--only`` on the figures' checks) and ``--release`` PASS, every own check passes; the first antenna ECO attempt stopped on one pin without a diode on its Metal2
     - +0.128
     - 0
     - +0.091
     - 0
     - 0 (drc passes)
     - 610k um2, die 6142.6 x 1228.5 um

Records: ``carrier_place.rst`` (c1, h1, c2), ``carrier_route.rst`` (c3 to
c7, with c3 to c5 as steps towards c6), ``signoff_brx_carrier.rst`` (c8),
``top_place.rst`` (t1 to t4), ``top_route.rst`` (t5 to t10) and
``top_closure.rst`` (t11 to t19), ``top_eco.rst`` (t20 to t24) and
``top_t25.rst`` (c9 and t25), ``antenna_strict.rst`` and
``release_brx-1.1.rst`` (c10 to c16, t26, t27, t29, t31, t32), ``release_brx-1.2.rst`` and ``eco_brx-1.2.rst`` (e1 to e5, c17, t33), ``rev2_patch.rst`` (e6), ``compact_brx-2.0.rst`` (c18, t34, t34a, t34b, t35), ``release_brx-2.0.rst`` (c19, t36), ``receive_mends.rst`` (c20, t37, t37a), ``release_brx-2.1.rst`` (c21, t38); t28 is in
``antenna_strict.rst`` and t30 in ``top_t30.rst``.
Routed figures are sign-off's, on extracted wires with propagated clocks,
hold at the worst corner. The overflow figures of t1 to t4 come from
trial global routes on the placed database.
