Carrier partition through placement (c1, h1, c2)
================================================

c1 was the first full-size run of ``brx_carrier`` from the committed RTL,
with the history depth of 16 that the plan named. The outline came from the
scan netlist's 341,886 um2 at 52% of the core less the SRAMs and their
10 um halos, which gave a core of 974.9 x 1005.5 um. Placed setup slack was
+1.025 ns with no failing endpoint:

::

   1.025  u_delay_path/u_release/wait_time[20] -> u_delay_path/u_line/commit_ptr[*]   23 levels
   1.07   out_data[*] ports, bound by the 6.5 ns outside share
   1.15   SRAM A_DOUT -> capture0/1, bound by the access time

The synthesized count was 15,345 cells without buffers and ties, above the
planned 15,000. h1 synthesized the partition at depths 8, 12, 16 and 32:

=====  ============
depth  cells
=====  ============
8      14,651
12     14,918
16     15,345
32     16,164
=====  ============

Depth 12 comes nearest the plan, so the RTL default was set to 12. c2 is
the same flow at depth 12. The outline shrank to 978.7 x 990.4 um,
utilization was 51.8% at the floorplan and 55.0% after placement and
repair, and setup slack rose to +1.076 ns. The worst paths are now the word
outputs and the SRAM read capture, both bound by budgets rather than logic:

::

   setup WNS 1.076 ns, TNS 0.000 ns, violating endpoints 0
   hold  WNS 0.073 ns (ideal clocks, before the tree)
   chain 0: 831 cells, 1 lockup latches, trees rx-fall > rx-rise > core-rise
   chain 1: 831 cells, 0 lockup latches, trees core-rise

Not checked in these runs: the clock tree, routing, both corners, and
anything after placement.
