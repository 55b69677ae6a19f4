The top's latest registers (t27 read again, t30)
================================================

Why the latest registers are late (t27)
---------------------------------------

The clock ECO holds each SRAM clock within 0.71 ns of the latest top
register, and that bounds the SRAMs' lead over their capture rows. The
clock report of ``make handoff`` (``clock.rpt``) lists each top clock gate
with core_clk at its clock pin and at its registers, and the buffer levels
between (6a79c1a). Read on t27's sign-off netlists and SPEF, func mode,
slow corner, late arrivals with the SDC's derates:

* The taps hold the clock pins of all 55 gates within 3.49 to 3.62 ns.
* The trees that the tree builder puts behind the gates differ: 0.56 to
  0.61 ns and two buffer levels for the 32 registers of each staging time
  word, 0.71 to 0.87 ns and three or four levels for the other groups of
  64 to 74 registers, and 0.91 to 1.11 ns and five or six levels for FS2's
  and FS3's capture rows and the eight word gates of ``u_staging2``.
* Those ten groups end at 4.40 to 4.65 ns, and eight of them are the
  eight latest groups of the block; the time words end at 4.16 to
  4.21 ns.
* Only four of the ten are on the tap for wide groups, whose rule is a
  register spread over 600 um at the tree stage. In t27's placement the
  ten spread over 495 to 1126 um (``u_staging2``'s words 575 to 627 um,
  FS2's row 495 um), and the next widest, ``u_staging0``'s words, over
  363 to 415 um with four levels.

t30: the wide tap from 450 um
-----------------------------

t27's placement (``place.odb`` of the clean run of 042962d), with the
clock tree and route stages of 6a79c1a and ``wide_gate_extent`` at
450 um instead of 600, on 4 threads, outside a clean run. The wide tap
then took 12 gates (774 registers) instead of 4 (256). Global-route
figures of the route stage against t27's:

.. list-table::
   :header-rows: 1

   * - at global route, slow
     - t27
     - t30
   * - setup WNS
     - +0.150 ns
     - +0.238 ns
   * - hold WNS, worst corner (fast)
     - +0.094 ns
     - +0.063 ns
   * - top registers, latest / spread
     - 4.507 / 0.421 ns
     - 4.481 / 0.343 ns
   * - SRAM leads over their capture rows
     - 0.427 to 0.457 ns
     - 0.461 to 0.496 ns

The latest register moved 26 ps only, since FS0's and FS1's rows (three
levels) went to the wide tap too, which balances on its mean: its spread
rose from 0.246 to 0.331 ns. The detailed route was stopped after 74
minutes, to free the cores for a clean run, so t30 has no routed or
extracted figure. The setting stays at 600 um: a tap by tree depth
rather than by extent, and a second balance of the register taps on
extracted wires in the clock ECO, are the next steps.
