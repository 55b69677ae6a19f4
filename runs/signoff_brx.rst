Sign-off of brx
===============

``signoff run signoff/brx.toml --only logic,timing,layout,lvs,levels,size``
(signoff 1.6d) on the routed top of run t10, with the partition of c7, in
func and shift mode at the slow, typical and fast corners. The function
group (bench, coverage, mutants, gatesim) ran in CI on the same RTL and
passes there; gatesim and drc were not run on the top. The verdict is
SIGNOFF FAIL. Every failing item is a row of ``signoff/pending``, and the
one failure outside it, routing, came from a pending row for the ECO's
markers under which nothing failed any more, which has since been removed.
Check lines as printed, long lines cut at 300 characters:

::

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 3 s
           note: cells inside brx_carrier are not counted
   PASS  structure    7 of 7 items passed, 31 s
           note: latches that are listed: 1
   PASS  placement    3 of 3 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 39 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  crossings    7 of 7 items passed, 43 s
           note: crossings inside brx_carrier, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rx_rst_n*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   OPEN  antenna      0 of 1 items passed, 71 s
           fail nets: 1 nets break an antenna rule: clknet_4_9__leaf_u_staging2.g_word[6].slot_clk on Metal2 at u_staging2.g_word[6].word[46]$_DFF_P_/CLK (ratio 210.83, at most 200.00); see /var/cache/secchia-brx/build/so_brx_t10/antenna/antenna.rpt [open: one clock net of the top over the Metal2 ratio
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of brx_carrier
   PASS  grid         7 of 7 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 103 s
   OPEN  electrical   7 of 19 items passed, 105 s
           fail slew/func/slow_1p08V_125C: 31 pins over; worst partition_diode_2141/A 4.356 ns (at most 2.507), partition_diode_1869/A 4.179 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has 
           fail capacitance/func/slow_1p08V_125C: 18 pins over; worst wire15446/X 558.8 fF (at most 300), wire15449/X 489.9 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet]
           fail slew/func/typ_1p20V_25C: 2 pins over; worst partition_diode_2141/A 3.556 ns (at most 2.507), partition_diode_1869/A 3.394 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no 
           fail capacitance/func/typ_1p20V_25C: 12 pins over; worst wire15446/X 500.6 fF (at most 300), wire15449/X 439.1 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet]
           fail slew/func/fast_1p32V_m40C: 2 pins over; worst partition_diode_2141/A 2.951 ns (at most 2.507), partition_diode_1869/A 2.806 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has n
           fail capacitance/func/fast_1p32V_m40C: 7 pins over; worst wire15446/X 442.6 fF (at most 300), wire15449/X 388.4 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet]
           fail slew/shift/slow_1p08V_125C: 31 pins over; worst partition_diode_2141/A 4.356 ns (at most 2.507), partition_diode_1869/A 4.179 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has
           fail capacitance/shift/slow_1p08V_125C: 18 pins over; worst wire15446/X 558.8 fF (at most 300), wire15449/X 489.9 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet
           fail slew/shift/typ_1p20V_25C: 2 pins over; worst partition_diode_2141/A 3.556 ns (at most 2.507), partition_diode_1869/A 3.394 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no
           fail capacitance/shift/typ_1p20V_25C: 12 pins over; worst wire15446/X 500.6 fF (at most 300), wire15449/X 439.1 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet]
           fail slew/shift/fast_1p32V_m40C: 2 pins over; worst partition_diode_2141/A 2.951 ns (at most 2.507), partition_diode_1869/A 2.806 ns (at most 2.507) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has 
           fail capacitance/shift/fast_1p32V_m40C: 7 pins over; worst wire15446/X 442.6 fF (at most 300), wire15449/X 388.4 fF (at most 300) [open: slew on scan_mode's unbuffered net to the partitions' pin diodes (4.36 ns at slow) and capacitance on long spine drivers; scan_mode has no buffer tree yet]
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        34 of 39 items passed, 106 s
           fail setup/func/slow_1p08V_125C: -0.73947 ns (at least 0), u_core_regs.u_req_sync.stage2$_DFF_PN0_/Q to u_core_regs.access_wdata[22]$_DFFE_PP_/D; 3 of 10698 endpoints miss, by 1.069 ns in all [open: setup -0.74 ns on a fanout tree that the ECO's route stretched; hold -0.063 ns at fast on fra
           fail hold/func/typ_1p20V_25C: -0.006183 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 1 of 10648 endpoints miss, by 0.006183 ns in all [open: setup -0.74 ns on a fanout tree that the ECO's route stretched; hold -0.063 ns at fast on
           fail hold/func/fast_1p32V_m40C: -0.063456 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 4 of 10648 endpoints miss, by 0.1166 ns in all [open: setup -0.74 ns on a fanout tree that the ECO's route stretched; hold -0.063 ns at fast on
           fail hold/shift/typ_1p20V_25C: -0.00618 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 1 of 10590 endpoints miss, by 0.00618 ns in all [open: setup -0.74 ns on a fanout tree that the ECO's route stretched; hold -0.063 ns at fast on 
           fail hold/shift/fast_1p32V_m40C: -0.063486 ns (at least 0), u_merge.merge_data[20]$_DFF_P_/Q to u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[20]; 4 of 10590 endpoints miss, by 0.1167 ns in all [open: setup -0.74 ns on a fanout tree that the ECO's route stretched; hold -0.063 ns at fast o
           note: timed by the project's Liberty views as given, not flat: brx_carrier
           note: the worst paths are in /var/cache/secchia-brx/build/so_brx_t10/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 108 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 126 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   OPEN  clocks       11 of 13 items passed, 171 s
           fail slew/func/typ_1p20V_25C: 162.62 ps (at most 150), u_cfg_port.status_flag[4].u_flag_sync.stage1$_DFF_PN0_/CLK; 6 of 4900 pins over [open: clock-pin slew 162.6 ps at typical on six STATUS flag synchronizer flops of the cfg_clk tree (limit 150)]
           fail slew/shift/typ_1p20V_25C: 162.62 ps (at most 150), u_cfg_port.status_flag[4].u_flag_sync.stage1$_DFF_PN0_/CLK; 6 of 4900 pins over [open: clock-pin slew 162.6 ps at typical on six STATUS flag synchronizer flops of the cfg_clk tree (limit 150)]
   PASS  constrained  19 of 19 items passed, 172 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 5 more
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  sdc          25 of 25 items passed, 173 s
   PASS  power        8 of 8 items passed, 362 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each brx_carrier counts with the 22.92 mW of its own run
   FAIL  routing      6 of 7 items passed, 375 s
           fail pending/*: nothing fails under the pending row brx:routing: remove the row
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 438 s
           note: static, with ideal supplies: VDD over its 254 pin shapes on TopMetal1; VSS over its 257 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 644 s
           note: black boxes, not checked inside: brx_carrier (passed in build/signoff/brx_carrier/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=16726 die_area_um2=8.259e+06 core_area_um2=8.0878e+06 cell_area_um2=5.6173e+05 wire_length_um=3.6709e+06 power_mw=125.24 period_ns=8.5106 setup_slack_ns=-0.73947 hold_slack_ns=-0.063486 timed_endpoints=22686 exceptions=20 excepted_endpoints=320 max_delays_ns=78.511
   SIGNOFF FAIL brx (not signed off): 17 passed; failed: routing; open: antenna, slack, clocks, electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, rebuilt, goals, faults, record
