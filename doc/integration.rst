.. ============================================================================
.. integration.rst : notes for the chip top
.. ============================================================================

==========================
Griselinia-CS integration
==========================

1 Placement at the top
======================

The block is a flat hard macro with a 5:1 outline. It sits in the strip between
the cell builder and the clustering block, with its long edges against them.
The slice input pins and ``clk`` lie at the centre of the south edge, facing
the cell builder. The result pins lie at the centre of the north edge, facing
the clustering block. The register interface, ``rst_n`` and ``reg_clk_phase``
lie on the west edge, and the scan pins on the east edge. Eight instances are
placed, one for each anode-plane face, and each may be mirrored about its
vertical axis if the strip runs the other way.

2 Clocks and reset
==================

The top supplies one clock, ``clk``, at 941 ps. The block derives its register
clock internally, so the top provides no second clock. The register interface
is timed against ``reg_clk``, which rises at every second core edge. A bus
master on the core clock launches and samples the register interface on the
core edges at which ``reg_clk_phase`` is sampled high. ``rst_n`` is synchronous
to ``clk`` and must be held low for at least 16 core cycles.

The block's budgets at its ports count from the mean clock arrival at its
registers. The top's clock tree must deliver ``clk`` to each instance so that
the neighbours' port budgets in the table below hold.

===============  =================  ==================  =======
Ports            Input delay (max)  Output delay (max)  Load
===============  =================  ==================  =======
``s_axis_*``     360 ps             360 ps              5 fF
``m_axis_*``     330 ps             330 ps              5 fF
``s_axil_*``     850 ps             850 ps              10 fF
others           470 ps             470 ps              10 fF
===============  =================  ==================  =======

3 Power
=======

VDD and VSS are brought in on M9 straps. Signals use M1 to M7 only, so the top
may route over the block on M8 and M9 alone. The block keeps its static IR drop
within 3% of the supply measured at its M9 pins. The chip's own budget must
therefore share the drop between the top grid and the block, because the two
add.

4 Views
=======

The hand-off set is built by the flow from a passing run: GDS, a LEF abstract,
Liberty timing models at SS and FF (each written in a session with one corner
loaded), the final netlist, SPEF at each corner, and the constraint files of
both modes.

5 Test
======

Scan is entered with ``scan_en`` high and ``clk`` at up to 100 MHz. The block
has eight chains from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by
at most one flop. The scan flops have only an inverted output, so each chain
inverts at every flop, and the pattern generator must account for it.
