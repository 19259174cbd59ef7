.. ============================================================================
.. 01_first_placement.rst : first synthesis and placement of the full RTL
.. ============================================================================

=============================
Run 1 and 2: first placement
=============================

1 Synthesis and outline
=======================

The full RTL (four lanes) was synthesized at the slow corner against the
941 ps clock, with registers kept by name and polarity. The unit counts are
below, against the estimates of the specification.

========================  ======  ======  ==========
Unit                      Cells   Flops   Estimate
========================  ======  ======  ==========
``g_lane[0]`` to ``[3]``  7,225   2,941   12,000 each
``u_output_packer``       3,145   1,738
``u_slice_ingest``        1,256     411
``u_register_file``       1,198     298
Other block level         1,268     281
Block level               6,867   2,728    6,000
Total                     35,767  14,492  54,000
========================  ======  ======  ==========

The lanes came out at 60% of their estimate, and the block level 14% over
it. The outline follows the netlist: 7,620 um2 of cells with their scan twins,
2,528 um2 of macros and the taps at 52% give 314.928 x 62.640 um (5.03:1),
close to the expected 310 x 62 um. After global placement, repair and
legalization the block holds 37,955 cells, 53% of the core.

2 Timing
========

Placed timing met the clock with ideal clocks, with a worst slack of
+38.5 ps. The worst paths are the weight multipliers of plane W in every lane,
from ``g_lane[3].u_lane.g_plane[2].u_multiplier.weight_held[1]`` to
``scaled[20]`` of the same multiplier, where a repair inverter drives a
fan-out of 17 with a slew of 127 ps. The report lines are kept in the log
excerpts of the team tool notes, section 6.

Each weight bit selects a row of 20 partial products, so the held weight has
a fan-out of 17 to 20 before the carry-save adders. The multiplier and the
update pair sum (``u_update.pair_held``) are the first paths to watch when
the clock tree and routed wires are added. The register interface on
``reg_clk`` has over 350 ps of slack, and the stream ports over 80 ps.
Repair made 5,500 cells LVT (13%), 620 of them flops, and no SLVT is loaded.

3 Congestion
============

Run 1's trial global route left 30 gcell edges over capacity, all on M6 and
all at the lane SRAMs, the first of them at (62.70, 32.49) um on the east edge
of lane 1's SRAM. M6 used 30.7% of its 298,057 tracks in all, so the overflow
is local. The router's lines are kept in the log excerpts of the team tool
notes, section 6.

Over a lane SRAM only M6 runs east and west, since the macro blocks M1 to M4,
and the SRAM grid's M6 straps at a 2.16 um pitch took a third of its tracks.
The M5 straps, not the M6 ones, tie the macro's M4 supply bars to the grid,
so run 2 halved the M6 straps over the SRAMs (4.32 um pitch).

===========================  ======  ======
Figure                       Run 1   Run 2
===========================  ======  ======
M6 macro strap pitch (um)    2.16    4.32
Overflowing gcell edges      30      19
M6 usage                     30.7%   30.3%
Worst setup slack (ps)       +39.0   +38.5
===========================  ======  ======

The 19 edges left lie on M6 over lane 1's SRAM, where lane 0's traffic to the
centre crosses it, and are one track over each.

4 Not checked
=============

No clock tree was built, so hold and the port budgets against the mean clock
arrival are not meaningful yet. Shift-mode timing, the static IR drop of the
thinner SRAM grid, detailed routing and DRC were not run.
