.. ============================================================================
.. 10_power_and_hold.rst : power, hold cells and clock tree of run 8
.. ============================================================================

=====================================================
Run 8: SRAM clock arrival, hold cells and clock power
=====================================================

1 Baseline
==========

``make cell-kinds`` sorts every standard cell of the final netlist into kinds
and gives each its count, area and power in the three windows of the own
power check (TT, final SPEF). Hold cells are the cells that a hold step of the
flow added, and the hold buffers that setup repair puts in on its own, found
from the lists that each step now writes (``reports/STAGE.added``) and not by
name. On release 1.1.1's final netlist, rebuilt by the flow of commit 175113b
with the same checksum, it gave the table below.

===========================  ======  ==========  ======  ========  ========
Kind                         Cells   Area (um2)  Idle    One lane  Workload
===========================  ======  ==========  ======  ========  ========
Logic                        34,685  7,455.0     0.232   2.409     9.265
Clock tree                   1,803   434.6       0.639   1.692     5.188
  Root tree, buffers         76      13.9        0.587   0.587     0.587
Hold cells                   2,078   176.6       0.178   0.196     0.218
  SRAM input                 1,079   94.8        0.000   0.018     0.083
  D pin from a port          460     40.9        0.177   0.175     0.125
  Other D pin                139     10.3        0.000   0.000     0.002
  Scan link                  371     28.2        0.000   0.002     0.008
  Other endpoints            29      2.4         0.000   0.000     0.000
Other repair cells           2,672   250.1       0.007   0.178     0.623
Port buffers                 229     17.2        0.041   0.041     0.032
**Standard cells**           41,467  8,333.5     1.097   4.515     15.326
===========================  ======  ==========  ======  ========  ========

Power is in mW. The area of the standard cells equals sign-off's
``cell_area_um2`` (fill and taps apart). The sort differs from the name-based
count of run 7 (1,020 SRAM, 591 D pin, 357 scan link) because a cell is now
given the kind of the endpoints that buffers alone reach, and logic is
crossed only where they reach none. At idle, almost all hold power lies on
the D pins from the ports, since the testbench changes ``s_axis_tdata`` in
every cycle without ``tvalid``.

2 Causes
========

**SRAM inputs.** The worst SRAM-input hold path of release 1.1.1 at FF
launches at ``write_data[18]`` of lane 1 and ends at the SRAM's ``wclk``::

   91.1 ^ g_lane[1].u_lane.u_lane_gate.u_cell/GCLK
  149.2 ^ g_lane[1].u_lane.u_write_data_gate.u_cell/GCLK
  184.5 ^ g_lane[1].u_lane.write_data[18]$_SDFF_PP0_/CLK   (launch, early)
  105.9 ^ g_lane[1].u_lane.u_lane_gate.u_cell/GCLK
  196.9 ^ g_lane[1].u_lane.u_sram.u_write_gate.u_cell/GCLK  (capture, late)
  220.7 ^ g_lane[1].u_lane.u_sram.u_macro/wclk
   50.0   library hold time
   35.2   slack (MET), through four hold buffers

The tree builder treats each SRAM clock pin as a sink to be balanced at the
mean arrival like the flops. The SRAM port gate drives one pin, so its
subtree is a single buffer, and the builder put the gate one level deeper in
the lane's branch (three buffers under the lane gate, against two for the
gate of the write-data flops). Both sides thus arrive near the mean, but the
view's 50 ps hold then has to be met by the data path. The macro's clock pin
adds 3 ps of wire and no insertion delay, so neither its load nor its model
is the cause. The same holds at the staging SRAMs, whose port gates hang six
buffers deep on the root tree.

**D pins from the ports.** The 460 cells serve 295 endpoints, 161 of them the
slice input buffer (``s_axis_tdata``) and 108 the register file's capture
registers (``s_axil_*``). The minimum input delay of 0 counts from the
register nearest the mean arrival, which the timer takes early (193.3 ps at
FF), and the capture register late (232.1 ps). Of the 39 ps, 17.5 ps is the
registers' real offset and the rest the 5% derate on clock paths that share
only the root buffer. The data path (port buffer and one AND gate, 27 ps)
fell 21.9 ps short, and repair filled it with chains of two to four BUFx2.
The delay cells of the kit were barred with every fractional-drive cell.

**Clock tree.** The root tree held 76 buffers for 158 sinks (80 clock gates
and 78 flops), 31 of them BUFx12f, which drew 0.366 of its 0.587 mW. Every
gate's own net started at a BUFx16f root (491 of them), and 292 gated leaves
were BUFx12f, which drew 1.87 mW at full load. The clock gates on the root
draw 0.034 mW at idle, so they are not the cause.

3 Trials
========

Each trial ran the flow from the floorplan to the final netlist and the own
power check on it, at four threads (three for W to Z). The figures are the
flow's own on extracted wires. Setup is at SS, hold the worst of both modes,
and the mean is the flow's mean arrival at SS, with the BUFx4 driver.

=====  ===================================================  ======  ========  =====  =====  =======  =====  =====  =====
Trial  Change against the one before it, or as named        Idle    Workload  Hold   SRAM   Area     Setup  Port   Mean
=====  ===================================================  ======  ========  =====  =====  =======  =====  =====  =====
7      Release 1.1.1                                        1.097   15.326    2,078  1,079  8,333.5  26.1   11.4   382.5
a      SRAM clock pins 40 ps early as set latency (7)       1.172   15.626    1,477  435    8,291.5  30.2   9.5    433.3
b      No root cell named to the tree builder (7)           1.170   15.511    1,880  1,082  8,280.4  34.7   14.4   332.5
c      Slew aim 0.8/0.6 (7)                                 1.023   15.033    1,895  915    8,299.9  22.2   8.0    350.1
d      SRAM port gates one level higher (7)                 1.093   15.259    1,519  520    8,267.1  30.0   13.5   381.2
e      SRAM port gates two levels higher (7)                1.130   15.249    1,419  77     8,250.7  40.9   41.0   389.2
f      Delay cells for hold repair (7)                      0.978   14.815    1,283  564    8,245.8  25.3   7.1    350.0
g      e with strong drivers only, and f                    0.975   14.737    732    73     8,179.2  30.8   6.0    352.5
h      g, slew aim 0.8/0.6                                  1.031   15.002    1,090  101    8,209.8  27.4   11.4   396.8
i      g, tree of BUFx4 and BUFx8, BUFx16f roots            0.849   14.844    1,132  71     8,214.9  39.3   9.8    370.7
j      i with BUFx12f roots                                 0.822   14.722    1,083  45     8,185.2  29.7   12.0   397.7
k      g, tree of BUFx2, BUFx4 and BUFx8                    0.884   15.006    1,308  132    8,292.6  25.4   10.4   435.1
l      j, global-route hold margin 0                        0.822   14.721    1,089  45     8,185.6  29.3   11.4   398.4
m      l, tree-stage hold margin 0                          0.819   14.722    1,051  45     8,183.1  29.7   11.9   397.7
n      l, power recovery in the global-route stage          0.822   14.721    1,089  45     8,185.6  29.8   11.4   398.4
o      j, global-route hold margin just under 0             0.828   14.726    916    45     8,174.8  29.7   11.7   397.2
p      j, placement buffers removed before repair           0.830   14.826    937    60     8,127.2  40.7   10.2   397.1
q      o and p                                              0.820   14.814    810    61     8,119.9  44.2   10.3   399.5
r      o with BUFx8 roots                                   0.893   14.874    804    0      8,205.6  34.4   14.5   455.1
s      o, slew aim 0.8/0.6                                  0.802   15.096    999    173    8,218.5  28.7   9.2    395.0
t      r, slew aim 0.8/0.6                                  0.880   14.901    804    0      8,165.2  34.0   23.0   452.2
u      o, LVT cells back to RVT with 25 ps kept             0.827   14.714    916    45     8,174.8  25.1   11.7   397.2
v      o, flops RVT only                                    0.925   15.155    681    58     8,183.6  27.2   9.5    362.4
w      o, skew bound 40 ps                                  0.828   14.726    916    45     8,174.8  29.7   11.7   397.2
x      o, placement density 0.68                            0.926   15.160    1,313  295    8,300.9  32.6   11.1   440.3
y      o, placement density 0.75                            0.804   14.960    849    155    8,184.9  19.0   9.3    383.6
=====  ===================================================  ======  ========  =====  =====  =======  =====  =====  =====

Power is in mW at TT, hold counts cells, area is um2 of standard cells, setup,
port-register offset and mean are in ps.

Trial a set the latency through the tree builder's own option, which then
gave up skew on purpose and made the whole tree 50 ps later. Trial e hung a
staging SRAM's gate on a net that a BUFx4 drives, whose new wire made the
reset registers on the same branch 51 ps late at SS, past the 30 ps port
limit; trial g therefore hangs a gate only on a net that a BUFx8 or larger
drives, which lifted the staging SRAMs one level and the lane SRAMs two. The
delay cells (f) took the hold cells on the port paths to one per endpoint and
cut their idle power by two thirds. The smaller tree buffers of j cut the
root tree's idle power from 0.600 to 0.450 mW. In o, the global-route round
stops padding the 552 ends that meet hold narrowly on estimated wires (its
own message), since the ECO on extracted wires keeps the 5 ps margin.

Trial o is kept. Trials p and q removed the 2,390 buffers of the
timing-driven global placement before repair. Repair put back 1,694 and sized
the logic up instead, so full load rose by 0.1 mW. Power recovery in the
global-route stage (n) changed nothing, and trial u returned 1,286 of 3,364
LVT cells to RVT for 0.012 mW. Flops kept to RVT (v) made repair size the
logic up by 0.5 mW. The repair cells that remain are needed by setup or by
slew, as p and q show.

4 Result
========

Trial o is flow run 8, from the sources of commit 6eb8b4c. Its kinds are
below against release 1.1.1, from ``make cell-kinds`` (power in the own
power check's windows at TT).

=========================  ======  ======  =======  =======  =====  =====  ======  ======
                           Cells           Area (um2)        Idle (mW)     Full load (mW)
-------------------------  --------------  ----------------  ------------  --------------
Kind                       1.1.1   Run 8   1.1.1    Run 8    1.1.1  Run 8  1.1.1   Run 8
=========================  ======  ======  =======  =======  =====  =====  ======  ======
Logic                      34,685  34,507  7,455.0  7,438.4  0.232  0.228   9.265   9.083
Clock tree                  1,803   2,041    434.6    391.5  0.639  0.515   5.188   4.747
  Root tree, buffers           76      72     13.9      9.9  0.587  0.450   0.587   0.450
  Lane gated, gates           432     432    113.4    113.4  0.002  0.002   0.244   0.243
  Lane gated, buffers         995   1,148    227.9    202.7  0.001  0.001   4.266   3.958
  Other gated, gates           80      80     21.0     21.0  0.034  0.034   0.037   0.037
  Other gated, buffers        220     309     58.4     44.5  0.016  0.029   0.054   0.059
Hold cells                  2,078     916    176.6     56.7  0.178  0.050   0.218   0.043
  SRAM input                1,079      45     94.8      2.6  0.000  0.000   0.083   0.002
  D pin from a port           460     301     40.9     20.7  0.177  0.050   0.125   0.035
  Other D pin                 139     152     10.3      8.9  0.000  0.000   0.002   0.001
  Scan link                   371     413     28.2     24.2  0.000  0.000   0.008   0.006
  Other endpoints              29       5      2.4      0.3  0.000  0.000   0.000   0.000
Other repair cells          2,672   3,174    250.1    274.0  0.007  0.007   0.623   0.831
Port buffers                  229     229     17.2     14.2  0.041  0.027   0.032   0.022
**Standard cells**         41,467  40,867  8,333.5  8,174.8  1.097  0.828  15.326  14.726
=========================  ======  ======  =======  =======  =====  =====  ======  ======

The whole sign-off of run 8 with ``--record`` gave ``SIGNOFF PASS`` (29
passed, lock included), and every own check passed. Its figures against
release 1.1.1's are below. The clock skew rose with the SRAMs clocked early
and the smaller tree buffers, and the registers on port paths stay within
the 30 ps limit.

===========================================  =============  =============
Sign-off figure                              Release 1.1.1  Run 8
===========================================  =============  =============
Worst setup slack, SS (ps)                   +28.2          +39.3
Worst hold slack, FF (ps)                    +10.4          +11.1
Clock skew, core_clk (ps)                    28.9           36.8
Registers on port paths from the mean (ps)   17.8           22.6
Mean arrival, BUFx4 on clk, SS (ps)          381.1          394.0
Mean arrival, BUFx4 on clk, TT (ps)          268.4          272.8
Mean arrival, BUFx4 on clk, FF (ps)          205.6          205.0
Clock-pin slew at TT (ps)                    --             31.1
Placed cells                                 41,467         40,867
Cell area (um2)                              8,333.5        8,174.8
Power, SRAMs estimated (mW)                  41.89          41.32
Static drop (estimate)                       1.56%          1.56%
===========================================  =============  =============

The mean arrival from an ideal edge at ``clk``, which the hand-off
constraints fold into the port delays, moved from 354.0 to 365.0 ps at SS and
stayed at 195.4 ps at FF. The SS figure moved by more than 10 ps, so it is an
interface change.

The SRAMs are now clocked ahead of the flops that drive their inputs, and
the read paths, which the SRAM clock launches, gained setup slack. The
figures below are the flow's own on the final netlist and SPEF.

============================================  =============  =============
Figure                                        Release 1.1.1  Run 8
============================================  =============  =============
Lane SRAM clock pins, SS (ps)                 379 to 387     316 to 321
Lane SRAM clock pins, FF (ps)                 202 to 207     162 to 168
Staging SRAM clock pins, SS (ps)              389 and 395    304 and 363
Worst setup slack of SRAM read paths, SS      530.0          581.5
Worst setup slack of SRAM write paths, SS     310.0          322.8
Worst hold slack at SRAM inputs, FF           17.4           22.4
============================================  =============  =============

5 Targets
=========

=======================================  ==============  ==============  ======
Target                                   Release 1.1.1   Run 8           Met
=======================================  ==============  ==============  ======
Idle, at least 20% below                 1.097 mW        0.828 (-24.5%)  yes
Full load, at least 5% below             15.326 mW       14.726 (-3.9%)  no
Cells added by hold repair, at most      1,000           916             yes
  of those on SRAM inputs, at most       100             45              yes
``cell_area_um2``, below                 8,333.5         8,174.8         yes
Setup at SS, at least +20 ps             +28.2           +39.3           yes
Hold, at least +5 ps                     +10.4           +11.1           yes
Idle over full load, at most 15%         7.2%            5.6%            yes
One lane over full load, at most 40%     29.5%           28.2%           yes
=======================================  ==============  ==============  ======

Full load missed its target by 0.16 mW. Flop internal power is 6.9 mW of the
14.73, and it follows the flops and the clock gating of the RTL, which the
layout cannot change. Smaller and fewer tree buffers (j, r, s, t), fewer
repair buffers (p, q), threshold recovery (u), RVT flops (v) and placement
density (x, y) each gave no more. The best full-load figure is 14.714 mW
(trial u, not kept, since it added a step for 0.012 mW).

6 Not run
=========

Power is taken at TT only, from a simulation without the cells' timing, so
glitches are not counted, and SRAM power rests on typical-only views. The
trials were judged on the own power check and the flow's timing; sign-off ran
only on run 8. Making the port registers early in the tree was not tried,
since the 30 ps port limit at SS leaves about 13 ps at FF against the 22 ps
that the port paths missed by.
