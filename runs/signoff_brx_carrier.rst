Sign-off of brx_carrier
=======================

``signoff run signoff/brx_carrier.toml --record`` (signoff 1.6d) on the routed
partition of run c8, the partition flow of c7 run again on 4 threads with
antenna areas in its abstract. The layout equals c7's in every recorded
figure. The run reads the bench with the cases for the surviving mutants and
the shift-mode SDC with the carrier reset's own bound, which adds one
exception. The verdict is SIGNOFF PASS. Check lines as printed, without the
notes on the surviving mutants (all within the bars):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 9 s
           note: latches that are listed: 1
   PASS  crossings    5 of 5 items passed, 24 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 26 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  placement    3 of 3 items passed, 90 s
   PASS  routing      6 of 6 items passed, 288 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          10 of 10 items passed, 338 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  antenna      1 of 1 items passed, 383 s
   PASS  grid         7 of 7 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  corners      12 of 12 items passed, 666 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  electrical   19 of 19 items passed, 666 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        42 of 42 items passed, 666 s
   PASS  power        4 of 4 items passed, 768 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       7 of 7 items passed, 790 s
   PASS  constrained  19 of 19 items passed, 820 s
           note: timed by set_max_delay alone, with no port budget: rx_rst_n
   PASS  clocks       13 of 13 items passed, 820 s
   PASS  sdc          21 of 21 items passed, 820 s
   PASS  exceptions   3 of 3 items passed, 820 s
           note: paths through the arcs disabled at constraints/brx_carrier.func.sdc:20 are not timed
   PASS  bench        16 of 16 items passed, 866 s
           note: tested through a level above, as brx_tb.dut.u_carrier0, brx_tb.dut.u_carrier1, brx_tb.dut.u_carrier2, brx_tb.dut.u_carrier3
   PASS  ir           2 of 2 items passed, 911 s
           note: static, with ideal supplies: VSS over its 13 pin shapes on TopMetal1; VDD over its 13 pin shapes on TopMetal1
   PASS  coverage     3 of 3 items passed, 914 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   PASS  drc          3 of 3 items passed, 941 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 971 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 1 of 10676 compare points rest on 20000 random cycles (u_tracker.distance_low[31])
   PASS  mutants      2 of 2 items passed, 1102 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brx_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
