Sign-off of brx
===============

Runs of ``signoff`` 1.6d on the routed top, with the partition views of
c8. t24 is the run that signs the top off.

Run t18: ``signoff run signoff/brx.toml -j 12 --record`` (every check,
70 minutes). The verdict is SIGNOFF FAIL: the ECO left eight clock-trunk
nets open (routing, lvs, parasitics, drc), 14 pins stay over 300 fF at slow
(electrical, open under its pending row), and the pending setup row had no
miss left under it (slack). The run wrote the top's figures into
``runs/signoff.csv``; they were taken out again, since the run did not pass.
Check lines as printed, notes left out:

::

   signoff 1.6d: brx (block, ihp-sg13g2); logs in /var/cache/secchia-brx/build/signoff/brx
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  placement    3 of 3 items passed, 134 s
   FAIL  parasitics   0 of 3 items passed, 176 s
           fail slow_1p08V_125C: 8 of 29209 loaded nets have no or partial parasitics (unrouted or open?): core_clock_west_2_clock, core_clock_feed_9_clock, core_clock_feed_8_clock, core_clock_feed_6_clock, core_clock_feed_2_clock and 3 more
           fail typ_1p20V_25C: 8 of 29209 loaded nets have no or partial parasitics (unrouted or open?): core_clock_west_2_clock, core_clock_feed_9_clock, core_clock_feed_8_clock, core_clock_feed_6_clock, core_clock_feed_2_clock and 3 more
           fail fast_1p32V_m40C: 8 of 29209 loaded nets have no or partial parasitics (unrouted or open?): core_clock_west_2_clock, core_clock_feed_9_clock, core_clock_feed_8_clock, core_clock_feed_6_clock, core_clock_feed_2_clock and 3 more
   OPEN  electrical   14 of 19 items passed, 177 s
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst wire13809/X 386.2 fF (at most 300), wire16153/X 376 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst wire13809/X 345.3 fF (at most 300), wire16153/X 336.4 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst wire13809/X 304.5 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/shift/slow_1p08V_125C: 4 pins over; worst place13043/X 331.9 fF (at most 300), u_time_base.g_copy[0].held[64]$_DFF_PN0_/Q 304.4 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst place13043/X 300.7 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
   FAIL  slack        39 of 40 items passed, 178 s
           fail pending/*: nothing fails under the pending row brx:slack: remove the row
   PASS  corners      12 of 12 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  clocks       13 of 13 items passed, 292 s
   PASS  constrained  19 of 19 items passed, 292 s
   PASS  exceptions   3 of 3 items passed, 294 s
   PASS  sdc          25 of 25 items passed, 294 s
   PASS  rtl          6 of 6 items passed, 296 s
   PASS  bench        20 of 20 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  macros       11 of 11 items passed, 443 s
   PASS  power        8 of 8 items passed, 450 s
   FAIL  routing      4 of 8 items passed, 460 s
           fail opens: 8 of 29274 signal nets open: core_clock_feed_9_clock (core_clock_sram_feed/A on Metal1 at 3600.080 425.457 um does not reach core_clock_feed_9/X), core_clock_west_2_clock (core_clock_west_2/X on Metal1 at 2927.940 1056.505 um does not reach core_clock_west_3/A), core_clock_feed_8_clock (core_clock_feed_8/X
           fail rules/Min_Area/Metal2: 2 in /var/cache/secchia-brx/build/signoff/brx/routing/violations.txt: core_clock_feed_4_clock at 2004.000 1129.800 um, core_clock_feed_5_clock at 2005.920 1123.500 um
           fail rules/Min_Area/Metal3: 7 in /var/cache/secchia-brx/build/signoff/brx/routing/violations.txt: core_clock_feed_1_clock at 414.240 1074.360 um, core_clock_feed_1_clock at 810.240 1074.360 um, core_clock_feed_2_clock at 1206.720 1074.360 um and 4 more
           fail rules/Min_Area/Metal4: 2 in /var/cache/secchia-brx/build/signoff/brx/routing/violations.txt: core_clock_feed_6_clock at 2404.320 1102.080 um, core_clock_feed_6_clock at 2404.320 1144.920 um
   PASS  ir           2 of 2 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 660 s
   FAIL  lvs          10 of 11 items passed, 703 s
           fail opens: 8 opens: core_clock_feed_9_clock is in 2 pieces, the smallest with core_clock_sram_feed/A (3602.16, 425.25), trunk_diode_17/A (3594.96, 425.25), core_clock_west_2_clock is in 2 pieces, the smallest with core_clock_west_2/X (2933.04, 1056.51), core_clock_feed_8_clock is in 2 pieces, the smallest with core_c
   FAIL  drc          3 of 6 items passed, 4222 s
           fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (2004.00, 1129.80) in brx, (2005.92, 1123.50) in brx
           fail rule/M3.d: 7 of 'Min. Metal3 area (µm²) = 0.144' at (3596.64, 1072.68) in brx, (3204.48, 1072.68) in brx, (2800.80, 1144.92) in brx and 4 more
           fail rule/M4.d: 2 of 'Min. Metal4 area (µm²) = 0.144' at (2404.32, 1144.92) in brx, (2404.32, 1102.08) in brx
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_release_to_egress_cycles=16 bench_merge_load_pct=85.11 bench_cycles=10875 synth_cells=17570 die_area_um2=8.259e+06 core_area_um2=8.0878e+06 cell_area_um2=5.8349e+05 wire_length_um=3.8308e+06 power_mw=125.95 period_ns=8.5106 setup_slack_ns=0.10831 hold_slack_ns=0.10016 timed_endpoints=22671 exceptions=22 excepte
   SIGNOFF FAIL brx (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, slack; open: electrical; not applicable: frozen, rebuilt, faults, record

Run t19: ``signoff run signoff/brx.toml --only logic,timing,layout,lvs,levels,size -j 10``
(drc and the function group not run). The verdict is SIGNOFF FAIL on
antenna, with slack and electrical open under their pending rows. Check
lines as printed, notes left out:

::

   signoff 1.6d: brx (block, ihp-sg13g2); logs in /var/cache/secchia-brx/build/so_brx_t19
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 44 s
   FAIL  antenna      0 of 1 items passed, 45 s
           fail nets: 1 nets break an antenna rule: net16242 on Metal2 at cap_split_buffer_016943/A (ratio 587.69, at most 200.00); see /var/cache/secchia-brx/build/so_brx_t19/antenna/antenna.rpt
   PASS  crossings    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 95 s
   OPEN  electrical   6 of 19 items passed, 96 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[24] 0.6379 ns (at most 0.5952) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/func/slow_1p08V_125C: 11 pins over; worst wire15501/X 407.5 fF (at most 300), cap_split_buffer_016868/X 379.7 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire16927/X 12 (at most 8) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/func/typ_1p20V_25C: 4 pins over; worst wire15501/X 365.3 fF (at most 300), cap_split_buffer_016868/X 339.8 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail fanout/func/typ_1p20V_25C: 1 pins over; worst wire16927/X 12 (at most 8) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst wire15501/X 323.1 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail fanout/func/fast_1p32V_m40C: 1 pins over; worst wire16927/X 12 (at most 8) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[24] 0.6379 ns (at most 0.5952) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst wire16922/X 367.5 fF (at most 300), wire16917/X 307.5 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail fanout/shift/slow_1p08V_125C: 1 pins over; worst wire16927/X 12 (at most 8) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst wire16922/X 328.8 fF (at most 300) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           fail fanout/shift/typ_1p20V_25C: 1 pins over; worst wire16927/X 12 (at most 8) [open: after the same full reroute: slew at SRAM data inputs up to 3.36 ns, 377 pins over 300 fF, 4 wire buffers at fanout 12 (run t17)]
           and 1 more in report.json
   OPEN  slack        36 of 39 items passed, 98 s
           fail setup/func/slow_1p08V_125C: -0.56088 ns (at least 0), u_core_regs.u_req_sync.stage2$_DFF_PN0_/Q to u_core_regs.access_wdata[26]$_DFFE_PP_/D; 3 of 10679 endpoints miss, by 0.9958 ns in all [open: setup -1.40 ns on FS3's read path (65 endpoints, run t17): the ECO's incremental detailed route stopped (DRT-1010) and 
           fail hold/func/fast_1p32V_m40C: -0.057299 ns (at least 0), u_cfg_port.xfer_wdata[10]$_DFFE_PP_/Q to u_cfg_port.status_flag[0].u_flag_sync.stage1$_DFF_PN0_/SCD; 2 of 10648 endpoints miss, by 0.09629 ns in all [open: setup -1.40 ns on FS3's read path (65 endpoints, run t17): the ECO's incremental detailed route stopped 
           fail hold/shift/fast_1p32V_m40C: -0.057307 ns (at least 0), u_cfg_port.xfer_wdata[10]$_DFFE_PP_/Q to u_cfg_port.status_flag[0].u_flag_sync.stage1$_DFF_PN0_/SCD; 2 of 10590 endpoints miss, by 0.0963 ns in all [open: setup -1.40 ns on FS3's read path (65 endpoints, run t17): the ECO's incremental detailed route stopped 
   PASS  corners      12 of 12 items passed, 102 s
   PASS  macros       11 of 11 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 132 s
   PASS  clocks       13 of 13 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  sdc          25 of 25 items passed, 160 s
   PASS  power        8 of 8 items passed, 334 s
   PASS  routing      6 of 6 items passed, 346 s
   PASS  ir           2 of 2 items passed, 407 s
   PASS  lvs          11 of 11 items passed, 590 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=17570 die_area_um2=8.259e+06 core_area_um2=8.0878e+06 cell_area_um2=5.8894e+05 wire_length_um=3.9252e+06 power_mw=126.13 period_ns=8.5106 setup_slack_ns=-0.56088 hold_slack_ns=-0.057307 timed_endpoints=22671 exceptions=22 excepted_endpoints=317 max_delays_ns=94.511
   SIGNOFF FAIL brx (not signed off): 19 passed; failed: antenna; open: slack, electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, rebuilt, goals, faults, record

Run t21 (so_brx_t21full, every check)
-------------------------------------

``signoff run signoff/brx.toml -j 7 --out build/so_brx_t21full`` on t21's GDS and
database, with the pending rows of t21. Excerpt of the summary (long item
lines cut at 200 characters):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 39 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 216 s
   PASS  bench        20 of 20 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 302 s
   OPEN  electrical   14 of 19 items passed, 304 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[10] 0.5993 ns (at most 0.5952) [open: run t21: 3 pins over 300 fF at slow (worst wire13809/X
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst wire13809/X 355.1 fF (at most 300), wire16019/X 313.6 fF (at most 300) [open: run t21: 3 pins over 300 fF at slow (worst wire13809/X 3
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst wire13809/X 317.5 fF (at most 300) [open: run t21: 3 pins over 300 fF at slow (worst wire13809/X 355.1 fF, FS3's read data to capture re
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[10] 0.5993 ns (at most 0.5952) [open: run t21: 3 pins over 300 fF at slow (worst wire13809/
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[42] 64.29 fF (at most 64) [open: run t21: 3 pins over 300 fF at slow (worst wire138
   PASS  slack        39 of 39 items passed, 306 s
   PASS  corners      12 of 12 items passed, 308 s
   OPEN  clocks       12 of 13 items passed, 447 s
           fail port_skew/func/slow_1p08V_125C/cfg_clk: 0.70904 ns (at most 0.6), u_cfg_port.xfer_wdata[21]$_DFFE_PP_/CLK at 3.689, mean 2.98; 3 of 82 port registers over [open: run t21: cfg_clk port reg
   PASS  constrained  19 of 19 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 454 s
   PASS  sdc          25 of 25 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  routing      6 of 6 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 511 s
   PASS  macros       11 of 11 items passed, 511 s
   PASS  power        8 of 8 items passed, 651 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  lvs          11 of 11 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 779 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 4536 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brx: run once with --record, and commit it
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: record; open: clocks, electrical; not applicable: frozen, rebuilt, faults

Run t22 (so_brx_t22, every check but drc and the function group)
-----------------------------------------------------------------

``signoff run signoff/brx.toml --only logic,timing,layout,lvs,levels,size -j 12
--out build/so_brx_t22``, with t21's pending rows. Excerpt (long item lines cut
at 200 characters):

::

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  crossings    7 of 7 items passed, 44 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  parasitics   3 of 3 items passed, 108 s
   OPEN  electrical   17 of 19 items passed, 110 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst partition_out_buffer_017088/X 319.9 fF (at most 300), place13304/X 316.4 fF (at most 300) [open: run t21: 3 pins over 300 fF at slow (
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[42] 64.27 fF (at most 64) [open: run t21: 3 pins over 300 fF at slow (worst wire138
   PASS  slack        39 of 39 items passed, 110 s
   PASS  corners      12 of 12 items passed, 114 s
   PASS  macros       11 of 11 items passed, 123 s
   PASS  rtl          6 of 6 items passed, 129 s
   FAIL  clocks       13 of 14 items passed, 178 s
           fail pending/*: nothing fails under the pending row brx:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 178 s
   PASS  sdc          25 of 25 items passed, 178 s
   PASS  power        8 of 8 items passed, 370 s
   PASS  routing      6 of 6 items passed, 383 s
   PASS  ir           2 of 2 items passed, 448 s
   PASS  lvs          11 of 11 items passed, 650 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL brx (not signed off): 20 passed; failed: clocks; open: electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, rebuilt, goals, faults, record

Run t24 (build/signoff/brx, every check, recorded)
--------------------------------------------------

``signoff run signoff/brx.toml -j 12 --record`` on t24's GDS and
database, with ``signoff/pending`` empty: SIGNOFF PASS, 30 checks passed,
in 82 minutes (drc alone 4837 s). The run wrote the top's 16 figures into
``runs/signoff.csv``. Check lines as printed, notes left out:

::

   signoff 1.6d: brx (block, ihp-sg13g2); logs in /var/cache/secchia-brx/build/signoff/brx
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 131 s
   PASS  bench        20 of 20 items passed, 136 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 177 s
   PASS  slack        39 of 39 items passed, 179 s
   PASS  corners      12 of 12 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  macros       11 of 11 items passed, 270 s
   PASS  clocks       13 of 13 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  sdc          25 of 25 items passed, 357 s
   PASS  rtl          6 of 6 items passed, 361 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  power        8 of 8 items passed, 493 s
   PASS  routing      6 of 6 items passed, 556 s
   PASS  ir           2 of 2 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  lvs          11 of 11 items passed, 841 s
   PASS  drc          3 of 3 items passed, 4837 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_release_to_egress_cycles=16 bench_merge_load_pct=85.11 bench_cycles=10875 synth_cells=17570 die_area_um2=8.259e+06 core_area_um2=8.0878e+06 cell_area_um2=5.9429e+05 wire_length_um=3.8841e+06 power_mw=126.18 period_ns=8.5106 setup_slack_ns=0.043955 hold_slack_ns=0.071182 timed_endpoints=22670 exceptions=22 excepted_endpoints=316 max_delays_ns=94.511
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.044 ns at slow is on FS2's read path (``bank_slice[2].u_sram``
to ``capture_data[45]``), hold +0.071 ns at fast. Static IR drop is
0.059% on VDD and 0.080% on VSS, with ideal supplies on the TopMetal1 pin
shapes. The drc check treats the partitions and the SRAMs as black boxes
and leaves out density, as its notes say.
