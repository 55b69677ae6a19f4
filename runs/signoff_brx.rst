Sign-off of brx
===============

``signoff run signoff/brx.toml --only logic,timing,layout,lvs,levels,size``
(signoff 1.6d) on the routed top of run t17, with the partition views of c8.
The drc check and the function group (bench, coverage, mutants, gatesim)
were not run on t17; on t10's GDS the drc check found nothing and
gate-level simulation passed. The verdict is SIGNOFF FAIL on slack and
electrical, both after the ECO's full reroute (see the closure record).
Check lines as printed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
           note: cells inside brx_carrier are not counted
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    7 of 7 items passed, 31 s
           note: latches that are listed: 1
   PASS  antenna      1 of 1 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 40 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  crossings    7 of 7 items passed, 45 s
           note: crossings inside brx_carrier, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rx_rst_n*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 94 s
   FAIL  electrical   1 of 19 items passed, 96 s
           fail slew/func/slow_1p08V_125C: 43 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[54] 3.363 ns (at most 0.5952), u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[7] 2.732 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 377 pins over; worst wire13813/X 1104 fF (at most 300), wire13821/X 942.3 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst wire16136/X 12 (at most 8), wire16135/X 12 (at most 8)
           fail slew/func/typ_1p20V_25C: 6 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[54] 2.664 ns (at most 0.476), u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[7] 1.589 ns (at most 0.476)
           fail capacitance/func/typ_1p20V_25C: 232 pins over; worst wire13813/X 986.7 fF (at most 300), wire13821/X 841.9 fF (at most 300)
           fail fanout/func/typ_1p20V_25C: 4 pins over; worst wire16136/X 12 (at most 8), wire16135/X 12 (at most 8)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[54] 2.16 ns (at most 0.38), u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[7] 0.8997 ns (at most 0.38)
           fail capacitance/func/fast_1p32V_m40C: 117 pins over; worst wire13813/X 868.9 fF (at most 300), wire13821/X 741.5 fF (at most 300)
           fail fanout/func/fast_1p32V_m40C: 4 pins over; worst wire16136/X 12 (at most 8), wire16135/X 12 (at most 8)
           fail slew/shift/slow_1p08V_125C: 43 pins over; worst u_frame_store.bank_slice[3].u_sram.u_macro/A_DIN[54] 3.363 ns (at most 0.5952), u_frame_store.bank_slice[2].u_sram.u_macro/A_DIN[7] 2.732 ns (at most 0.5952)
           fail capacitance/shift/slow_1p08V_125C: 171 pins over; worst wire15916/X 451.2 fF (at most 300), wire15848/X 430.3 fF (at most 300)
           fail fanout/shift/slow_1p08V_125C: 4 pins over; worst wire16136/X 12 (at most 8), wire16135/X 12 (at most 8)
           and 6 more in report.json
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        38 of 39 items passed, 96 s
           fail setup/func/slow_1p08V_125C: -1.402 ns (at least 0), u_frame_store.bank_slice[3].u_sram.u_macro/A_DOUT[18] to u_frame_store.bank_slice[3].capture_data[18]$_DFF_P_/D; 65 of 10681 endpoints miss, by 14.1 ns in all
           note: timed by the project's Liberty views as given, not flat: brx_carrier
           note: the worst paths are in /var/cache/secchia-brx/build/so_brx_t17/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      12 of 12 items passed, 102 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 109 s
   PASS  rtl          6 of 6 items passed, 117 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  clocks       13 of 13 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 157 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 17 more
   PASS  exceptions   3 of 3 items passed, 158 s
   PASS  sdc          25 of 25 items passed, 158 s
   PASS  power        8 of 8 items passed, 309 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each brx_carrier counts with the 22.92 mW of its own run
   PASS  routing      6 of 6 items passed, 323 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 374 s
           note: static, with ideal supplies: VDD over its 255 pin shapes on TopMetal1; VSS over its 257 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 539 s
           note: black boxes, not checked inside: brx_carrier (passed in build/signoff/brx_carrier/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL brx (not signed off): 20 passed; failed: slack, electrical; not applicable: frozen; not run: lock, design, bench, coverage, mutants, gatesim, drc, rebuilt, goals, faults, record
