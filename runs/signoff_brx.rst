Sign-off of brx
===============

``signoff run signoff/brx.toml`` (signoff 1.6d) on the routed top of run t9, with the
partition of c7, in func and shift mode at the slow, typical and fast
corners. The run left out the function group (bench, coverage, mutants,
gatesim, run in CI on the same RTL) and drc; its crossings entries were
completed afterwards and pass on their own. The verdict is SIGNOFF FAIL;
every failing item is in ``signoff/pending``. Check lines as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
           note: cells inside brx_carrier are not counted
   PASS  structure    7 of 7 items passed, 35 s
           note: latches that are listed: 1
   PASS  placement    3 of 3 items passed, 37 s
   FAIL  crossings    5 of 7 items passed, 48 s
           fail reset/core_rst_n: rx_rst_n0 reaches u_carrier0.rx_rst_n, which is no flip-flop, rx_rst_n1 reaches u_carrier1.rx_rst_n, which is no flip-flop, rx_rst_n2 reaches u_carrier2.rx_rst_n, which is no flip-flop and 1 more
           fail other/rx_rst_n*: rx_rst_n*, u_carrier*.rx_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
           note: crossings inside brx_carrier, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rx_rst_n*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 49 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   FAIL  antenna      0 of 1 items passed, 49 s
           fail nets: 1 nets break an antenna rule: clknet_4_9__leaf_u_staging2.g_word[6].slot_clk on Metal2 at u_staging2.g_word[6].word[46]$_DFF_P_/CLK (ratio 210.83, at most 200.00); see /var/cache/secchia-brx/build/so_brx_2/antenna/antenna.rpt
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of brx_carrier
   PASS  grid         7 of 7 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 110 s
   FAIL  electrical   7 of 19 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst partition_diode_2141/A 4.356 ns (at most 2.507), partition_diode_1869/A 4.179 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 18 pins over; worst wire15446/X 558.8 fF (at most 300), wire15449/X 489.9 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst partition_diode_2141/A 3.556 ns (at most 2.507), partition_diode_1869/A 3.394 ns (at most 2.507)
           fail capacitance/func/typ_1p20V_25C: 12 pins over; worst wire15446/X 500.6 fF (at most 300), wire15449/X 439.1 fF (at most 300)
           fail slew/func/fast_1p32V_m40C: 2 pins over; worst partition_diode_2141/A 2.951 ns (at most 2.507), partition_diode_1869/A 2.806 ns (at most 2.507)
           fail capacitance/func/fast_1p32V_m40C: 7 pins over; worst wire15446/X 442.6 fF (at most 300), wire15449/X 388.4 fF (at most 300)
           fail slew/shift/slow_1p08V_125C: 31 pins over; worst partition_diode_2141/A 4.356 ns (at most 2.507), partition_diode_1869/A 4.179 ns (at most 2.507)
           fail capacitance/shift/slow_1p08V_125C: 18 pins over; worst wire15446/X 558.8 fF (at most 300), wire15449/X 489.9 fF (at most 300)
           fail slew/shift/typ_1p20V_25C: 2 pins over; worst partition_diode_2141/A 3.556 ns (at most 2.507), partition_diode_1869/A 3.394 ns (at most 2.507)
           fail capacitance/shift/typ_1p20V_25C: 12 pins over; worst wire15446/X 500.6 fF (at most 300), wire15449/X 439.1 fF (at most 300)
           fail slew/shift/fast_1p32V_m40C: 2 pins over; worst partition_diode_2141/A 2.951 ns (at most 2.507), partition_diode_1869/A 2.806 ns (at most 2.507)
           fail capacitance/shift/fast_1p32V_m40C: 7 pins over; worst wire15446/X 442.6 fF (at most 300), wire15449/X 388.4 fF (at most 300)
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        34 of 39 items passed, 114 s
           fail setup/func/slow_1p08V_125C: -0.73947 ns (at least 0), u_core_regs.u_req_sync.stage2$_DFF_PN0_/Q to u_core_regs.access_wdata[22]$_DFFE_PP_/D; 3 of 10698 endpoints miss, by 1.069 ns in all
           fail hold/func/typ_1p20V_25C: -0.006183 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 1 of 10648 endpoints miss, by 0.006183 ns in all
           fail hold/func/fast_1p32V_m40C: -0.063456 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 4 of 10648 endpoints miss, by 0.1166 ns in all
           fail hold/shift/typ_1p20V_25C: -0.00618 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 1 of 10590 endpoints miss, by 0.00618 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.063486 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 4 of 10590 endpoints miss, by 0.1167 ns in all
           note: timed by the project's Liberty views as given, not flat: brx_carrier
           note: the worst paths are in /var/cache/secchia-brx/build/so_brx_2/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 118 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 124 s
   PASS  rtl          6 of 6 items passed, 155 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   FAIL  clocks       11 of 13 items passed, 182 s
           fail slew/func/typ_1p20V_25C: 162.62 ps (at most 150), u_cfg_port.status_flag[4].u_flag_sync.stage1$_DFF_PN0_/CLK; 6 of 4900 pins over
           fail slew/shift/typ_1p20V_25C: 162.62 ps (at most 150), u_cfg_port.status_flag[4].u_flag_sync.stage1$_DFF_PN0_/CLK; 6 of 4900 pins over
   PASS  exceptions   3 of 3 items passed, 182 s
   PASS  constrained  19 of 19 items passed, 182 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 5 more
   PASS  sdc          25 of 25 items passed, 183 s
   PASS  power        8 of 8 items passed, 389 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each brx_carrier counts with the 22.92 mW of its own run
   FAIL  routing      5 of 10 items passed, 400 s
           fail rules/Metal_Spacing/Metal2: 6 in /var/cache/secchia-brx/build/so_brx_2/routing/violations.txt: cfg_guard[1] at 3251.517 990.967 um, cfg_guard[1] at 3251.520 990.967 um, u_merge.candidate[3] at 3605.748 829.733 um and 3 more
           fail rules/Min_Area/Metal2: 7800 in /var/cache/secchia-brx/build/so_brx_2/routing/violations.txt: _00001_ at 515.040 1112.580 um, _00002_ at 592.320 1108.800 um, _00003_ at 2807.520 915.600 um and 7797 more
           fail rules/Min_Area/Metal3: 1306 in /var/cache/secchia-brx/build/so_brx_2/routing/violations.txt: _00057_ at 3164.640 1223.880 um, _00061_ at 3125.280 1220.100 um, _00081_ at 3201.600 1165.080 um and 1303 more
           fail rules/Min_Area/Metal4: 727 in /var/cache/secchia-brx/build/so_brx_2/routing/violations.txt: _00096_ at 3280.800 1002.540 um, _00096_ at 3327.840 1002.540 um, _01708_ at 3350.400 772.380 um and 724 more
           fail rules/NS_Metal/Metal4: 1 in /var/cache/secchia-brx/build/so_brx_2/routing/violations.txt: u_time_base.g_copy[1].held[8] at 2678.450 1072.850 um
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 466 s
           note: static, with ideal supplies: VDD over its 254 pin shapes on TopMetal1; VSS over its 257 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 682 s
           note: black boxes, not checked inside: brx_carrier (passed in build/signoff/brx_carrier/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=16726 die_area_um2=8.259e+06 core_area_um2=8.0878e+06 cell_area_um2=5.6173e+05 wire_length_um=3.6709e+06 power_mw=125.24 period_ns=8.5106 setup_slack_ns=-0.73947 hold_slack_ns=-0.063486 timed_endpoints=22686 exceptions=20 excepted_endpoints=320 max_delays_ns=78.511
   SIGNOFF FAIL brx (not signed off): 18 passed; failed: crossings, routing, antenna, slack, clocks, electrical; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, goals, faults, record
