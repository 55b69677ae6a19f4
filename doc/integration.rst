Integration notes
=================

These notes are for the chip team that places ``brx`` in the indoor-unit
chip. The block is a 6426.2 x 1285.2 um strip (run t3) that sits between the
carrier I/O bank on its south edge and the packet switch on its north edge.

Pins and edges
--------------

=================================== ======= ==========================================
group                               edge    where
=================================== ======= ==========================================
carrier N (``rx_*N``)               south   under partition N
egress (``egr_*``)                  north   above the merge band, mid-strip
register port (``cfg_*``)           west
clocks and resets                   west    ``core_clk`` from a clock pad
test (``scan_*``)                   west
=================================== ======= ==========================================

Signals and clocks use Metal1 to Metal5 only. The block's supply grid is on
TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip's power
grid, so the chip's TopMetal2 straps join the block's TopMetal1 straps by
vias. On IHP keep 5 um between TopMetal2 lines where one is wider than 5 um
and they run side by side for more than 50 um (TM2.bR).

Timing at the boundary
----------------------

================================ ==================================================
interface                        budget
================================ ==================================================
carrier ports                    data and strobe change no earlier than 1.5 ns and
                                 settle no later than 4.5 ns after the forwarded
                                 rising edge, at the block pins
``egr_valid``, ``egr_data``,     3.8 ns output delay
``egr_keep``, ``egr_last``
``egr_ready``                    3.4 ns input delay
register port                    8 ns each way, on ``cfg_clk``
every port                       driven by the equal of ``sg13g2_buf_4``,
                                 loaded with 10 fF
================================ ==================================================

The carrier clocks and ``cfg_clk`` are asynchronous to ``core_clk`` and to
each other, and the block handles every crossing itself. The resets are
asynchronous and may be driven from any domain. Their minimum lengths are
in the specification's reset table.

Test
----

``scan_mode`` and ``scan_en`` must be static during a shift and come from
the chip's test controller. In shift mode the tester drives ``core_clk`` at
25 MHz. The top's chains use ``scan_in[19:16]`` and ``scan_out[19:16]``, and
partition N uses ``4N`` to ``4N+3``.

Hand-off views
--------------

The hand-off is GDS, LEF, Liberty (slow and fast, each written in a session
of its own corner), netlist, SPEF and SDC for the partition and the top.
Only the partition's placed views exist at the moment. They are estimates,
because they come from a database with ideal clocks. The partition's LEF
covers its TopMetal1 straps with an obstruction, which the top's grid has to
join through openings that the abstract does not have yet. This is listed
as open work.
