Power at each corner
====================

Sign-off gives power at the typical corner alone. ``make power`` computes
it at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C) corners in ``sta``, on the signed-off netlists of the top and of the
partition. Each corner reads its own cell and SRAM
Liberty, the partition's timing view of that corner, and the run's SPEF of
that corner, which carries sign-off's capacitance scaling (1.12 at slow,
0.88 at fast). The SRAM's fast view is characterized at -55 C. Every port
is driven by ``sg13g2_buf_4`` and loaded with 10 fF.

The activity is the one that sign-off applied, from the bench run
``test=workload`` at a core period of 8.5106 ns. No window is set, so it
covers the whole run from 0 to 92,553.7 ns. The partition's activity comes
from ``u_carrier0`` in the same run. Every pin of both netlists is
annotated (93,245 at the top and 70,584 in the partition in t24 and c8).

What is counted
---------------

The top's own figure holds its standard cells and the four frame-store
SRAMs. The partition's timing view has no power tables, so its copies add
only their pin loads to it. Sign-off's 126.2 mW for the top adds each copy
with the 22.92 mW of the partition's own run. The block figure below does
the same at every corner: the top's own figure plus four times the
partition's. Every copy is counted with the activity of ``u_carrier0``,
whose ``rx_clk`` ran 5,431 cycles against 5,265 to 5,286 for the other
three, so the block figure is slightly high. Glitch power is not counted,
because the activity comes from a run without cell delays. There are no
pads.

Results
-------

Power in mW, first on t24 and c8, and again by ``make power`` on t25 and c9:

=============== ======== ======== ========= ======== ======== =====================================
level           corner   internal switching leakage  total    run
=============== ======== ======== ========= ======== ======== =====================================
``brx``, own    slow     21.977   6.091     0.0518   28.120   t24
``brx``, own    typical  27.302   7.185     0.0106   34.497   t24
``brx``, own    fast     34.619   8.327     0.0231   42.969   t24
``brx_carrier`` slow     14.994   3.522     0.0298   18.545   c8
``brx_carrier`` typical  18.616   4.298     0.0063   22.921   c8
``brx_carrier`` fast     23.105   5.175     0.0141   28.294   c8
block           slow     81.952   20.178    0.1710   102.301  t24 and four copies of c8
block           typical  101.768  24.377    0.0358   126.181  t24 and four copies of c8
block           fast     127.041  29.026    0.0795   156.146  t24 and four copies of c8
``brx``, own    slow     21.928   6.010     0.0518   27.990   t25
``brx``, own    typical  27.282   7.085     0.0106   34.378   t25
``brx``, own    fast     34.583   8.207     0.0232   42.813   t25
``brx_carrier`` slow     15.096   3.580     0.0301   18.705   c9
``brx_carrier`` typical  18.798   4.367     0.0064   23.171   c9
``brx_carrier`` fast     23.327   5.255     0.0142   28.596   c9
block           slow     82.311   20.329    0.1720   102.812  t25 and four copies of c9
block           typical  102.474  24.552    0.0361   127.062  t25 and four copies of c9
block           fast     127.893  29.225    0.0801   157.198  t25 and four copies of c9
=============== ======== ======== ========= ======== ======== =====================================

The typical figures agree with sign-off's to within 0.001%:

.. code-block:: text

   brx typical: 127.0621 mW here, 127.0616 mW at sign-off (+0.0004 %)
   brx_carrier typical: 23.1711 mW here, 23.1710 mW at sign-off (+0.0007 %)

``scripts/power_table.tcl`` fails when either level is more than 0.1% off.

Activity behind macro outputs
-----------------------------

The first session read the SRAM and partition Liberty as delivered. It gave
33.209 mW for the top's own part, 3.7% under sign-off, and buffers such as
``wire15012`` behind ``u_carrier0/out_data[63]`` had leakage alone. ``sta``
spreads activity only along combinational arcs and from cells with a
flip-flop function, so it never visits the pins behind a macro's
clock-to-output arcs, and their annotated activity is dropped. Only 85,887
of the top's 93,245 pins (92.1%) then carry it. The script now writes a copy
of each macro Liberty with those arcs as combinational arcs, and the
annotation check fails any level under 95% of its pins.

Failing inputs
--------------

``make power-fails`` runs each script on a broken input, and every case
must fail with its own message:

.. code-block:: text

   FAIL: missing input build/own_checks/power/cases/missing.tcl
   FAIL: activity annotates 17682 of 71155 pins (24.8 %, at least 95 %)
   FAIL: no number for total_mw in build/own_checks/power/cases/garbled/brx_carrier_slow_1p08V_125C/power.txt

Not checked: activity of each partition copy of its own, glitch power, and
the static IR drop at the slow and fast corners, which sign-off judges at
the typical power alone.
