.. ============================================================================
.. 02_first_route.rst : clock tree, first routes and first sign-off
.. ============================================================================

================================================
Runs 4 and 5: first routed layout and sign-off
================================================

1 Placement by unit column
==========================

Run 3 left 16 one-track M6 overflows over lane 2's SRAM. The mean place of
each lane's cells showed the cause: the logic of lanes 2 and 3 had swapped
columns, so that each lane reached its own SRAM across the other's, and both
crossed lane 2's SRAM on M6.

The mean x of each lane's cells is given below against its SRAM's pin edge.

=====  ==================  ===============  ===============
Lane   SRAM pin edge (um)  Run 3 mean (um)  Run 4 mean (um)
=====  ==================  ===============  ===============
0      14.8                39.1             38.8
1      71.4                97.2             95.7
2      250.0               269.6            226.1
3      306.6               228.1            280.9
=====  ==================  ===============  ===============

The two lanes are alike, and a placement that starts from the middle of the
die has no reason to prefer one order. From run 4 on, every cell starts at a
random place in its own unit's column, the columns being found from the SRAM
edges, and global placement goes on from there. The trial global route then
had no overflow, for 8% more wire.

The table below compares the two starts on run 3's netlist.

======================================  ===========  ==============
Figure                                  From middle  From columns
======================================  ===========  ==============
Overflowing gcell edges (trial route)   16           0
Trial route wire length (um)            344,587      370,673
Placed worst setup slack (ps)           +74.9        +41.1
======================================  ===========  ==============

The placed slack fell because the worst paths are now the update shifter
inside the lanes (``shift`` to ``shifted_held``), which still met by 41 ps.

2 First detailed route
======================

The first detailed route ended with 54 markers. The table below sorts them
by rule and place.

==================  ======  ===========================================
Rule                Count   Place
==================  ======  ===========================================
V6 cut spacing      48      VDD at x = 305.0 and 305.4 um, over lane 3's
                            SRAM grid edge
M5 short            4       ``m_axis_tdata[56]`` and three ``s_axis_tdata``
                            pins with VSS straps
M5 end of line      2       two of the same pins
==================  ======  ===========================================

An M7 strap crossed the edge of lane 3's SRAM grid, and both grids put a via
array under it on the same M6 strap, two nanometres apart. The M7 offset was
moved so that no strap lies within 0.3 um of an SRAM grid's edge. The pins
were placed before the grid, so four of them sat on M5 straps of the south
and north edges. The grid stage now moves such a pin along its edge by whole
tracks until it keeps the wide-metal spacing of 72 nm to the straps. The
route then closed with no marker.

3 Whole sign-off of run 4
=========================

Run 4 reached GDS and went through the whole sign-off once. The verdict line
was::

   SIGNOFF FAIL griselinia_cs (not signed off): 23 passed; failed: structure,
   ir, slack, electrical, record; open: mutants

Timing, clocks, routing, DRC, LVS, equivalence and the gate-level benches
passed. The failing items and their causes are listed below.

=================================  ============================  ==========================================
Item                               Figure                        Cause
=================================  ============================  ==========================================
``ir`` drop/VDD                    7.66% (limit 3%)              No VDD M7 strap over lane 3's SRAM
``slack`` hold/shift/SS            -52.8 ps                      ``scan_en`` to SE, never timed in the flow
``electrical`` port_buffers        ``scan_en``                   No port buffer on ``scan_en``
``structure`` unread_input         18 inputs                     Sign-off configuration (not the layout)
``record``                         no row                        ``runs/signoff.csv`` not yet written
``mutants`` (open)                 83.3% (at least 85%)          Testbench (not the layout)
=================================  ============================  ==========================================

The SRAM grids join the core grid only where M7 straps cross them. At a
10.8 um pitch an 8.36 um wide lane SRAM may get no strap of one net, and
lane 3's got no VDD strap, so its current ran through the M4 supply bars and
the rails. Run 5 halves the M7 pitch to 5.4 um, with an offset that gives
every SRAM a VDD and a VSS strap and still keeps every strap 0.3 um clear of
the grid edges.

The functional constraints hold ``scan_en`` at 0, so no flow step timed its
paths, and it arrived at the flops of lane 3's read-data gate 53 ps before
their clock. Run 5 adds an ECO round in shift mode before the functional one,
and puts a port buffer on ``scan_en`` after placement, since ``buffer_ports``
skips an input under case analysis.

4 Flow figures
==============

The table below gives the flow's own figures for run 5 at each stage, at SS
and FF with 5% OCV. Timing before routing is on estimated wires, and from
the detailed route on on the flow's extraction. Port skew is the largest
offset of a flop on a port path from its clock's mean arrival, over both
corners.

====================  ========  ========  ========  ==========  ============  ==========
Stage                 Setup SS  Hold SS   Hold FF   Port skew   Overflow      Area (um2)
====================  ========  ========  ========  ==========  ============  ==========
Placed (ideal)        +36.2     --        --        --          0             10,486
Clock tree            +24.0     +26.0     +8.2      7.8         --            11,100
Global route          +22.7     +28.6     +10.0     13.7        0             11,179
Detailed route        +26.8     +19.8     +8.9      7.4         0 DRC         11,179
ECO, shift            --        +23.3     +10.4     7.1         0 DRC         11,246
ECO, functional       +26.8     +23.3     +10.4     7.5         nothing run   11,246
====================  ========  ========  ========  ==========  ============  ==========

The tree has 1,514 buffers, 395 to 415 ps of insertion delay at SS on
estimated wires and 20 ps of skew by the tree builder. Hold repair added 3,656
buffers after the tree and 1,178 after global routing, almost all of them on
scan chain links, where a flop's output drives its neighbour's SI. Sign-off's
figures for run 4 were +31.1 ps setup at SS, +5.7 ps hold at FF, 25.7 ps of
clock skew and 17.1 ps of port skew, against the flow's +20.7, +8.4 and
14.5 ps on the same layout.

5 Partial sign-off of run 5
===========================

Run 5 went through sign-off's slack, electrical, clocks, power, ir and
routing checks, which all passed::

   PASS  slack        36 of 36 items passed, 164 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  clocks       13 of 13 items passed, 846 s

The table below compares sign-off's figures for the two runs.

===============================  =========  =========
Figure                           Run 4      Run 5
===============================  =========  =========
Setup slack, func SS (ps)        +31.1      +36.3
Hold slack, func FF (ps)         +5.7       +10.2
Hold slack, shift SS (ps)        -52.8      +30.7
Static IR drop, VDD (%)          7.66       1.36
Clock skew (ps)                  25.7       20.8
Port-register skew (ps)          17.1       12.8
Clock latency (ps)               361        379
Power at the workload (mW)       38.2       38.1
===============================  =========  =========

6 Not checked
=============

Run 5 has not had a whole sign-off. Of the checks that failed in run 4,
``structure`` and ``record`` wait on the sign-off configuration and a
recorded run, and ``mutants`` on the testbench. The hold margin of the ECO
rounds (5 ps) rests on the comparison of section 4. The trunk nets keep to
M5 and M6 only where the router allowed: their pin connections use the lower
layers.
