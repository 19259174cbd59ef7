.. ============================================================================
.. 05_hold_buffers.rst : hold buffers and scan chain order
.. ============================================================================

=============================================
Run 7: hold buffers and the scan chain order
=============================================

1 Cause
=======

Run 6 carried 4,517 hold buffers: 2,784 from the repair after the clock
tree, 828 after global routing and 905 in the shift round, about a tenth of
its 44,008 placed cells. The tree stage now saves its database before
repair (``5_0_tree``), and ``make hold-causes`` sorts every endpoint whose
hold slack at FF is under the 5 ps repair margin, and every hold buffer by
the endpoints behind it, into kinds. A scan link is a flop's output driving
the next flop's SI, and it lies under one clock root when both flops hang on
the same clock gate. The report of run 6's tree before repair reads::

   scan flops 14492, clock roots 503
   scan links under one clock root 3762, across two 10387
   endpoints under the margin 959
   Kind         Endpoints      Worst  Buffers  Worst endpoint
   link_same           5       -3.9        0  g_lane[2]...u_multiplier.weight_held[3]/SI
   link_cross        423      -12.0        0  u_register_file.u_west_stage.data_out[17]/SI
   scan_in             4      -32.8        0  g_lane[3]...g_entry[28].value[18]/SI
   data              178      -29.0        0  u_reset_tree.west_reset_n/D
   macro             349      -22.8        0  g_lane[1].u_lane.u_sram.u_macro/wdata_in[18]

The chains were stitched by place alone, so three links in four joined flops
of two clock gates. Such a link has an uncommon clock path through both
gates and their branches, which the 5% derate and the 8 ps hold uncertainty
charge in full, while a link under one gate gets the common path back as
clock reconvergence pessimism (19.3 ps at FF on a lane branch). Of 3,762 links
under one root 5 missed the margin, against 423 of 10,387 across two roots.
In the routed layout of run 6 the buffers sat as below.

============  ======  ======  ======  ==========================================
Kind          Tree    Global  Shift   Endpoints served
============  ======  ======  ======  ==========================================
link_cross    1,499   2,144   2,975   SI of a link across two clock roots
link_same     17      26      47      SI of a link under one clock root
scan_in       12      14      15      SI of a chain's first flop
data          349     458     496     functional D pins
macro         855     909     919     SRAM inputs
mixed         52      61      65      endpoints of two kinds
============  ======  ======  ======  ==========================================

The counts are cumulative after each stage. The shift round found only four
endpoints under 0 (``scan_en`` at four SE pins of lane 3, -17.9 ps) but placed
905 buffers: once the incremental router takes over, the timer sees the
links that sat just above the margin on extracted wires through its own
estimates, and pads them. The ``scan_en`` tree itself is not a cause. Before
repair only those four SE pins missed in shift mode. They hang on the port
buffer itself, so ``scan_en`` reaches them at the mean clock arrival plus
25 ps, against leaves under two gate levels that arrive 35 ps later::

   191.9   v input external delay
   217.4   v scan_en_port2785/Y (BUFx4_ASAP7_75t_R)
   220.9   v g_lane[3].u_lane.word[26]/SE (SDFHx1_ASAP7_75t_R)
   227.2   ^ g_lane[3].u_lane.word[26]/CLK (SDFHx1_ASAP7_75t_R)
   -17.5   slack (VIOLATED)

2 Fix
=====

The stitch now links each clock gate's flops in one run, nearest first from
the end of the last run, and visits the gates by their centre in 20 um
stripes, north and south in turn. The eight chains are cut from that order
with lengths of 1,812 and 1,811 as before. Only 502 links, one per gate
boundary, now join two roots. No constraint or margin was changed, and the
placement before the stitch is the same.

3 Result
========

The tree of run 7 before repair reads::

   scan links under one clock root 13982, across two 502
   endpoints under the margin 581
   link_same          29       -1.1
   link_cross         15       -3.7
   scan_in             3       -6.6
   data              177      -32.8
   macro             357      -21.6

Run 7 is kept. Sign-off's slack and clock checks were run on its final
layout, and the own power check on its final netlist with the 17-slice
workload of run 6. The figures are compared below.

===========================================  ==========  ==========
Figure                                       Run 6       Run 7
===========================================  ==========  ==========
Hold buffers after the tree                  2,784       1,309
Hold buffers after global routing            828         594
Hold buffers in the shift round              905         175
Hold buffers in all                          4,517       2,078
Hold buffers on scan links                   3,022       357
Placed cells, without fill and taps          44,008      41,467
Setup slack, func at SS, sign-off (ps)       +28.5       +28.2
Hold slack, worst, sign-off (ps)             +8.4 (FF)   +10.4 (FF)
Clock skew, core_clk, sign-off (ps)          20.6        28.9
Port-register skew, sign-off (ps)            11.5        17.8
Idle over full load                          8.6%        9.2%
One lane over full load                      38.1%       37.7%
Full load, standard cells (mW)               12.062      11.978
===========================================  ==========  ==========

The tree of run 7 was built on the same placement but balanced its branches
differently: skew and port-register skew rose and stay within their limits
of 30 ps at the port registers. The idle ratio rose because the root tree of run 7 draws 0.587 mW against
0.531 mW, while the hold buffers draw about the same at idle (0.177 mW
against 0.176 mW). Most of the idle power of the hold buffers lies on the
SRAM inputs and on the slice inputs, which the testbench toggles without
``tvalid``. With the workload of 20 slices that was taken afterwards, the
ratios of run 7 are 7.2% and 29.5% (power record of run 7).

4 Left as they are
==================

The SRAM inputs now take half of the hold buffers (1,020). The views of both
SRAMs ask 50 ps of hold, and the SRAM clock pins arrive about 38 ps after the
flops that drive them, through their own port gates. The functional D pins
take 591, mostly on paths from the ports, whose minimum delay of 0 counts
from the mean clock arrival, to flops that are clocked later than the mean.
Neither was changed. The sign-off run of the whole layout is recorded with
the closing run.
