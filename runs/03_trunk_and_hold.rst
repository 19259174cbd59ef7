.. ============================================================================
.. 03_trunk_and_hold.rst : trunk routing rule and hold margin
.. ============================================================================

==========================================
Run 6: trunk routing rule and hold margin
==========================================

1 Trunk rule
============

The clock trunk was given a rule of double width and double spacing on M5
and M6. The detailed router of run 5 kept neither, and wrote 1,397 um of the
trunk at the least width and spacing, as taper. The router's message is
quoted in the team tools notes, section 6.

The width tables of the kit's technology LEF allow 0.024 and then 0.120 um on
M5, and 0.032 and then 0.160 um on M6, so no double width exists. Two rules
were routed from run 5's placement, both with double spacing. The table
below gives their figures after detailed routing, with the hold margin of
section 2.

=================================  ==========  ==========  ========  ========
Trunk width                        Taper (um)  Port skew   Setup SS  Hold FF
=================================  ==========  ==========  ========  ========
0.120 um on M5, 0.160 um on M6     11          28.7 ps     +18.9     +5.6
Default width                      3           7.4 ps      +23.3     +7.0
=================================  ==========  ==========  ========  ========

The wide trunk is kept by the router, but the tree was balanced on wires of
the default width, and the lower resistance of the wide trunk moved the port
flops to within 1.3 ps of the 30 ps bar. Run 6 takes the default width with
double spacing, which the router keeps.

2 Hold margin
=============

Sign-off read run 5's worst FF hold slack as +10.2 ps, where the flow's own
extraction read +10.4 ps, so the 10 ps margin held in hand before routing was
twice what the difference needs. Run 6 repairs hold to 5 ps at every stage.

=====================================  =========  =========
Figure                                 Run 5      Run 6
=====================================  =========  =========
Hold buffers after the clock tree      3,656      2,784
Hold buffers after global routing      1,178      828
Hold buffers in the shift ECO round    800        905
Area, cells and macros (um2)           11,246     11,142
Flow's worst hold slack, FF (ps)       +10.4      +8.6
Flow's worst setup slack, SS (ps)      +26.8      +23.3
=====================================  =========  =========

Most hold buffers sit on scan chain links, where a flop's output drives its
neighbour's SI. The shift round pads every SE pin that meets hold by less
than the margin, which costs some 900 buffers on the ``scan_en`` tree.

3 Sign-off of run 6
===================

Run 6 went through every layout and timing check of sign-off (placement,
grid, macros, equivalence, LVS, electrical, slack, routing, power, DRC, IR
drop and clocks), and all passed::

   figures: ... power_mw=38.097 period_ns=0.941 setup_slack_ns=0.028472
   hold_slack_ns=0.008383
   SIGNOFF PARTIAL griselinia_cs (not signed off): 12 passed

Sign-off's figures are compared with run 5's below.

===============================  =========  =========
Figure                           Run 5      Run 6
===============================  =========  =========
Setup slack, func SS (ps)        +36.3      +28.5
Hold slack, worst (ps)           +10.2      +8.4
Static IR drop, VDD (%)          1.36       1.36
Clock skew (ps)                  20.8       20.6
Port-register skew (ps)          12.8       11.5
Placed cells                     --         44,008
Utilization (%)                  --         56.5
===============================  =========  =========

Sign-off read setup 5 ps better than the flow (+23.3 ps) and hold within
0.2 ps of it (+8.6 ps).

4 Not checked
=============

The checks of the RTL, the testbench, mutants, crossings, the constraints
and the record were not run on run 6. Run 4's whole sign-off passed all of
them but ``structure``, ``record`` and ``mutants``, which do not depend on
the layout.
