Top from the placement (t25) on partition c9
=============================================

t25 is the first top built from the floorplan since t18, on the partition
of run c9. c9 is c8 with 220 spare cells and with its timing views written
on sign-off's corner RC. It signs off with setup +0.579 ns at slow and hold
+0.057 ns at fast (c8: +0.585 and +0.041 ns). The top was built by make
from the committed flow in the existing ``build/`` on 8 threads, with the
partition's stages reused through their content stamps. Figures below
are the flow's own reports unless a line says sign-off.

What changed
------------

Clock gates with wide register groups
    In t24's clock ECO report the latest top registers (4.449 ns at slow)
    sat behind the middle clock gates, 3,038 sinks from 3.953 to 4.449 ns.
    Timed on t24's sign-off SPEF, the clock gates' own pins lay within
    0.08 ns of each other (3.42 to 3.50 ns), but the trees below them did
    not. The eight word gates of ``u_staging2`` drive 64 registers each,
    spread over 700 to 760 um above FS2 and FS3, and reached them 0.85 to
    0.93 ns after the gate, against 0.53 ns for a compact gate:

    .. code-block:: text

       u_staging0.g_time[1]  n=32  gate 3.432  registers 3.953 to 3.961
       u_staging2.g_word[1]  n=64  gate 3.441  registers 4.322 to 4.343
       u_staging2.g_word[7]  n=64  gate 3.501  registers 4.415 to 4.449

    A single tap for every middle gate is balanced on the mean of all
    their registers, so the deep groups stayed 0.2 ns late. Gates whose
    registers span more than 600 um now get a tap of their own
    (``middle_wide_gates``), which the balancing pads apart. On t18's
    placement the split took the top registers' spread from 0.455 to
    0.335 ns at the placement estimate. In t25 four gates (260 registers)
    form the wide group.

SRAM channels
    The placer no longer puts cells in the 20 um between the halos of FS0
    and FS1 and of FS2 and FS3 (a placement blockage at 1% density during
    global placement). On t25's placement those channels hold only the
    outer SRAM's fixed ties and 107 repair buffers of its pin nets, where
    t24 also had band flops and their clock buffers. The channels between
    SRAMs and partitions are closed by the halos.

Antenna diodes at partition outputs
    A diode goes beside every load of a partition output before global
    routing (1,195), after the route stage's repair (320) and in each ECO
    round (59, 21 and 18, and 14 in the clock ECO).

Corner RC at the route stage
    The route stage estimates with the fitted wire model scaled as
    sign-off scales its extraction (1.12 at slow, 0.88 at fast). Its
    first attempt stopped in the tap balancing with EST-0104
    (inconsistent parasitics state). A scratch route stage with nominal RC
    stopped the same way, after ``repair_clock_pin_slew`` had upsized one
    driver with ``replace_cell``, which goes round the resizer. Without
    that step the balancing ran clean, so the route stage leaves clock-pin
    slew to the ECO.

Spare cells
    26 groups of 11 (286 cells) by the core registers, the register port,
    the merge and staging buffers, egress, frame store and time base, and
    20 groups (220) in the partition. The count is checked at the final
    stage.

Results
-------

The route stage reached a global route with no gcell over capacity (t18
left four over FS2 to the detailed router), setup +0.129 ns and hold
+0.098 ns at fast on the global-route estimate, and a detailed route with
no violation. The ECO on extracted wires found no setup or hold miss at
its start:

.. code-block:: text

   before the ECO: 44 capacitance, 2 SRAM output load, 1 clock-pin slew
   ECO round 1, extracted wires: hold -0.005 ns, 3 capacitance
   ECO round 2, extracted wires: 1 capacitance
   ECO round 3, extracted wires: no misses

=========================  ==========================  ==========================
ECO stage                  t24                         t25
=========================  ==========================  ==========================
eco, rounds                4 (pins over 290 fF after   3 (3, 1, 0)
                           each: 22, 2, 1, 1)
eco, first round           47 partition outputs        39 partition outputs
                           buffered, 269 nets split,   buffered, 109 nets split,
                           33 hold buffers, 406 nets   64 hold buffers, 265 nets
                           routed again                routed again
eco, later rounds          not recorded                4 and 4 buffered, 10 and
                                                       1 split, 91 and 1 hold
                                                       buffers, 145 and 39 nets
                                                       routed again
eco_more                   no round                    no round
eco_clock                  23 nets routed again        58 hold buffers, 72 nets
                                                       routed again
=========================  ==========================  ==========================

==================================  ==================  ==================
figure (slow unless named)          t24                 t25
==================================  ==================  ==================
setup, clock ECO report             +0.044 ns           +0.088 ns
hold at fast, clock ECO report      +0.071 ns           +0.081 ns
latest top register                 4.449 ns            4.450 ns
top registers, spread               0.496 ns            0.430 ns
SRAM capture rows from              4.168 to 4.291 ns   4.341 to 4.401 ns
SRAM lead after the clock ECO       0.357 to 0.416 ns   0.363 to 0.464 ns
==================================  ==================  ==================

The latest register did not move: the wide gates' group still spreads by
0.38 ns inside itself, and the latest registers sit behind both groups.
The gain is at the other end. The capture rows now arrive 0.1 to 0.2 ns
later, so the SRAMs' targets (capture row less 0.45 ns) lie above the
floor that the block's skew sets (latest register less 0.71 ns, 3.750 ns),
and three of the four SRAMs came within the balance tolerance of their
full lead. FS1 ends at 0.363 ns: its tap was padded to within the
tolerance of its target, and the round's repair and routing then moved its
clock 0.05 ns later and its capture row 0.01 ns earlier.

Sign-off and hand-off
---------------------

``signoff run signoff/brx.toml -j 10 --record`` on t25 with c9 in
``build/signoff/brx_carrier`` gives SIGNOFF PASS with every check run, in
83 minutes (drc alone 4731 s):

.. code-block:: text

   figures: ... power_mw=127.06 period_ns=8.5106 setup_slack_ns=0.088058 hold_slack_ns=0.081411 ...
   SIGNOFF PASS brx: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path runs from FS3's ``A_DOUT`` to
``u_frame_store.bank_slice[3].capture_data[14]``. ``make handoff`` on both
levels' sign-off netlists and SPEF passes in both modes at both corners:

==================================  ==================  ==================
flat figure (slow unless named)     t24 on c8           t25 on c9
==================================  ==================  ==================
setup, func                         +0.044 ns           +0.088 ns
hold, func, fast                    +0.050 ns           +0.067 ns
core_clk skew, block                0.686 ns            0.598 ns
core_clk skew, partition            0.453 ns            0.443 ns
core_clk insertion from the port    4.67 ns             4.67 ns
lane spread, slow / fast            0.08 / 0.024 ns     0.078 / 0.023 ns
==================================  ==================  ==================

The scan shift through the top's four chains on its final database, the
four-state run, the standalone SDC check of both levels (all eight files
within 1 ps of the project SDC) and ``make power`` (127.06 mW at typical,
equal to sign-off's) pass.

The stricter antenna deck (``make antenna-strict``) on t25's GDS finds 23
gates, 16 of them over a ratio of 220 and the worst at 477.2 on Metal3,
against 92, 78 and 1066.4 on t24's. The 16 are eight cells with two gates
each:

=============================  ==========================================  =======
cell                           net                                         ratio
=============================  ==========================================  =======
``place12910`` (top)           ``net15936``, driven by ``max_cap15940``    477.2
inside ``u_carrier0``          a partition input                           401.0
``place12912`` (top)           ``reg_wdata[11]``, a register of the top    318.5
inside ``u_carrier0``          a partition input                           317.9
inside ``u_carrier1``          a partition input                           287.4
inside ``u_carrier1``          a partition input                           278.3
inside ``u_carrier2``          a partition input                           247.1
``place12916`` (top)           ``cap_split_net_017016``                    243.5
=============================  ==========================================  =======

The partition's own GDS (c9) passes the deck with no gate, and its input
diodes stand beside the first load of each input only, so the other loads
of an input see the top's wire. The three top buffers sit on nets that a
top cell drives into the partitions, which get no diode because they are
not partition outputs. Both need a diode beside every load of a net that
crosses a partition's edge, which reruns both levels.
