Power of each partition copy
============================

``make power`` on c17 and e5, the clean run of brx-1.2, now counts each
partition copy with its own activity. Until now every copy was counted at
``u_carrier0``'s figure. Sign-off's run of the partition simulates the
top's RTL with the partition's final netlist in all four copies, but its
folder ``build/signoff/brx_carrier/activity/`` keeps the activity of the
instance that ``designs/brx_carrier.json`` names (``dut.u_carrier0``)
alone, and not the counts behind it. So the other copies' activity had to
come from the same run made again.

SAIF first
----------

We first traced the replay with Verilator's SAIF writer, for ``read_saif``
in ``sta``. Verilator 5.046 stopped whenever anything below the bench was
traced, and with ``-fno-localize`` it crashed instead:

.. code-block:: text

   %Error: Internal Error: tb/brx_tb.sv:3802:7: ../V3Localize.cpp:210: AstVarRef not under function
   %Error: Verilator internal fault, sorry. Suggest trying --debug --gdbbt

Turning tracing off by file for ``rtl/`` and ``tb/`` let the build through,
but it also turns off every instance below those files, and the SAIF held
no net of any copy. The SAIF reader would not have served either. It stops
on an instance name that contains ``/``, and 20,380 of the partition's
instances have one (``u_delay_path/u_line/u_bank0/u_macro``). On a small
SAIF of two cells, one of them named so:

.. code-block:: text

   Error: 169 t.saif line 52,

Probe
-----

``scripts/power_replay.sh`` now binds a probe into each copy instead. It
hands every net of the copy, 22,331 of them, to a counter in C++ that
counts a value once time has moved on, as sign-off does, and
``power_corners.tcl`` sets each pin to its net's activity with
``set_power_activity``. The cells are modelled by Yosys from the Liberty,
because the kit's models hold every resettable flop in reset under
Verilator. The replay repeats sign-off's ``FIGURE`` lines
(``cycles 10875``, ``merge_load_pct 85.11``) and length (92,553.7 ns), and
two runs gave the same counts to the byte. ``u_carrier0`` from the replay
and from sign-off's own activity:

.. code-block:: text

   u_carrier0 slow_1p08V_125C: 18.6946 mW replayed, 18.6946 mW from sign-off's activity (-0.0000 %)
   u_carrier0 typ_1p20V_25C: 23.1461 mW replayed, 23.1461 mW from sign-off's activity (-0.0000 %)
   u_carrier0 fast_1p32V_m40C: 28.5719 mW replayed, 28.5719 mW from sign-off's activity (-0.0000 %)

Every pin of each copy is annotated (71,896). The build took 22 minutes
and the run 16 to 22 s.

Before and after
----------------

Totals in mW:

=============================== ======== ======== ========
figure                          slow     typical  fast
=============================== ======== ======== ========
``u_carrier0``                  18.695   23.146   28.572
``u_carrier1``                  18.666   23.114   28.528
``u_carrier2``                  18.635   23.074   28.481
``u_carrier3``                  18.586   23.014   28.407
block, four times u_carrier0    102.986  127.233  157.438
block, each copy its own        102.790  126.998  157.139
=============================== ======== ======== ========

The block drops by 0.2%. Sign-off's figure for the top (127.233 mW) still
counts four times the partition's, and the table script still holds that
sum to it within 0.1%.

Not checked: glitch power, and the run with other seeds or windows. The
replay refuses a sign-off run with a window, since the probe counts the
whole run.
