.. ============================================================================
.. 16_grade_1200.rst : flow runs G1 to G3, the 1,200 MHz speed grade
.. ============================================================================

============================================
Runs G1 to G3: the 1,200 MHz grade at 833 ps
============================================

1 Setup
=======

The grade is release 1.4's function, the ECO copy's RTL in ``build/eco1/src``,
laid out in full at 833 ps in release 1.3's slot. ``make g1200-final`` runs
the release's flow scripts in ``build/g1200`` with the grade's settings
(``flow/settings_1200.tcl``). Those set the core period of 833 ps and name
release 1.3's final DEF as the frozen floorplan, whose die, six macro places
and 252 signal pins the floorplan stage copies shape for shape. The unit
columns then follow the macro edges. ``scripts/grade_files.py`` writes the
grade's functional constraints and design file from release 1.3's constraints
and the ECO copy's design file, with the core period and the reset, phase and
scan budgets at half of it (416.5 ps).

Run G1 was the first layout at 833 ps. No setting of its flow differs from
release 1.3's but the period and the frozen floorplan: RVT and LVT cells, the
same tree, repair margins, spares and fill. The whole flow from synthesis to
the GDS took under two minutes at eight threads. Runs G2 and G3 pad early
clock leaves (section 3), and G3 is the grade's closing layout.

2 Run G1: near-critical endpoints
=================================

``make g1200-setup-classes`` counts the setup endpoints within 100 ps at SS,
by the class of path, on the flow's own timing. Before routing, the parasitics
are placement estimates, and at placement the clocks are ideal. The table
gives the count and, in brackets, the worst slack in ps of each class.

==============  ===================  ================  ================  ==============  ========  ==============
Stage           Accumulate loops     Update datapaths  Other plane file  Ports           Register  Other
                                                                                         clock
==============  ===================  ================  ================  ==============  ========  ==============
Placed          0                    29 (+91.1)        78 (+47.6)        0               0         6 (+78.3)
Tree            3,391 (+47.6)        218 (+26.9)       435 (+29.3)       17 (+48.2)      0         118 (+34.7)
Final, routed   2,881 (+53.7)        215 (+31.7)       332 (+33.1)       12 (+34.1)      0         102 (+39.2)
==============  ===================  ================  ================  ==============  ========  ==============

The same count on release 1.3 at 941 ps, from ``make setup-classes``, is this.

==============  ===================  ================  ================  ==============  ========  ==============
Stage           Accumulate loops     Update datapaths  Other plane file  Ports           Register  Other
                                                                                         clock
==============  ===================  ================  ================  ==============  ========  ==============
Placed          1,032 (+59.3)        123 (+50.6)       242 (+47.9)       0               0         2 (+83.7)
Tree            1,781 (+36.7)        200 (+43.7)       270 (+29.3)       6 (+81.0)       0         83 (+58.5)
Final, routed   1,768 (+36.0)        201 (+43.9)       261 (+41.9)       1 (+88.4)       0         81 (+62.6)
==============  ===================  ================  ================  ==============  ========  ==============

No endpoint failed at any stage, so no class needed a fix of its own. The
synthesis at 833 ps mapped the accumulate loops for the shorter period: no
loop endpoint lies within 100 ps at placement, against 1,032 in release 1.3.
After the tree and its setup repair the loops stood at +47.6 ps, and the
worst class at the end is the update datapath: ``shift[3]`` through a
rebuffered fanout of 40 to ``u_update.shifted_held[3]``, +31.7 ps, mostly in
LVT cells. On that path the launch clock arrives at 408.8 ps and the capture
clock at 346.7 ps, of which reconvergence pessimism gives back 32.6 ps. No
SLVT cell was loaded, since no path fell short with RVT and LVT.

3 Runs G2 and G3: early clock leaves
====================================

The flow's final stage of G1 read +31.7 ps setup at SS, +32.4 ps hold at SS
and +11.7 ps hold at FF, with every functional port register within 7.2 ps
of the mean clock arrival. Its whole sign-off with ``--record`` passed
(``SIGNOFF PASS``, 30 passed, 41 minutes; its figures were not committed),
with +28.0 ps setup at SS and
+11.8 ps hold at FF, but its port skew figure was 31.6 ps, over the
specification's 30 ps::

   port_skew/shift/SS/core_clk | pass | 0.031643 ns (at most 0.5),
     u_configuration_stage.data_out[40]$_DFF_P_/CLK at 0.339, mean 0.3706

In shift mode every scan flop is a port register, and sign-off holds that
mode only to its own bar of 0.5 ns, so the check passed while the figure that
the project holds to 30 ps missed. The 42 flops of the configuration stage sat
on two leaves of the tree that arrived about 32 ps before the mean on the
tree stage's own estimate, with the next flops (the register file's west
stage) at about 21 ps.

The tree stage now takes ``early_leaf_limit`` from the settings: a leaf net
whose every register arrives more than that before the mean, on the tree's
estimate at SS, gets a buffer in front of its registers. Release 1.3 leaves
it empty. A limit of 25 ps padded 14 leaves, 12 of them in the output packer,
and the flow's setup at SS fell to +13.6 ps, so the limit was set to 30 ps,
which pads the configuration stage's two leaves alone (run G2, BUFx2 pads).
G2's whole sign-off with ``--record`` was stopped once the clocks check had
failed::

   fail slew/func/TT: 62.473 ps (at most 60), u_configuration_stage.data_out[23]$_DFF_P_/CLK;
     21 of 14534 pins over

A BUFx2 drives 21 registers too slowly, so run G3 pads with the tree's own
leaf buffer, a BUFx4. In shift mode the configuration stage then lies between
the earliest flops (the register file's west stage, 22 ps before the mean on
the flow's extraction) and the latest (15.5 ps after it).

The setup classes of G3 at the tree and on the routed layout are these, again
within 100 ps at SS.

==============  ===================  ================  ================  ==============  ========  ==============
Stage           Accumulate loops     Update datapaths  Other plane file  Ports           Register  Other
                                                                                         clock
==============  ===================  ================  ================  ==============  ========  ==============
Tree            1,115 (+70.1)        205 (+37.9)       330 (+29.9)       16 (+19.1)      0         100 (+40.0)
Final, routed   4,783 (+44.2)        229 (+26.7)       381 (+32.9)       14 (+36.0)      0         130 (+31.5)
==============  ===================  ================  ================  ==============  ========  ==============

Placement is that of G1, since the pads come after it. The counts move
between runs with the tree and repair, and no endpoint failed in any run.

4 Results of G3
===============

The flow's final stage of G3 read +26.7 ps setup at SS and +12.6 ps hold at
FF, with every functional port register within 6.7 ps of the mean. The table
compares G3 with release 1.3's run 9. Timing, port skew and drop are from
each layout's whole sign-off with ``--record``, and the rest from the
project's own checks and ``make cell-kinds``.

===============================================  ===================  ===================  ====================
Figure                                           Release 1.3, 941 ps  Grade (G3), 833 ps   Target of the grade
===============================================  ===================  ===================  ====================
Cells at synthesis (sign-off's count)            35,803               36,605               --
Start utilization at 314.928 x 62.640 um         52.2%                52.5%                at most 55%
Standard cells, final                            41,544               41,981               --
Standard-cell area                               8,243.71 um2         8,341.79 um2         at most 9,070 um2
Hold cells, of those on SRAM inputs              906, 0               780, 65              stated
Setup at SS                                      +48.4 ps             +31.9 ps             at least 0
Hold, worst of SS and FF                         +11.8 ps             +12.5 ps (FF)        at least 0
Port-register skew, worst of both modes          22.5 ps              18.5 ps              at most 30 ps
Static drop, worst rail                          1.56%                1.76% (VSS)          at most 3%
Full-load standard-cell power, TT                14.896 mW            17.212 mW            at most 18.5 mW
Idle, one lane (share of full load)              5.7%, 28.4%          5.6%, 27.6%          at most 15%, 40%
Idle leakage, TT                                 --                   15.3 uW              stated
SLVT share                                       0%                   0%                   at most 35%
Gated flops                                      99.5%                99.5%                at least 90%
Spare area, farthest logic cell                  0.77%, 23.14 um      0.76%, 22.63 um      0.5% to 2%, 25 um
Mean core clock arrival, SS and FF               366.8, 195.8 ps      352.3, 185.8 ps      stated
===============================================  ===================  ===================  ====================

The whole sign-off of G3 with ``--record`` ended, in 35 minutes::

   SIGNOFF PASS griselinia_cs_1200: 30 passed; not applicable: antenna, levels, faults, record

Its worst setup path is an update datapath path, ``g_lane[3]``'s ``shift[1]``
to ``u_update.shifted_held[3]``. The port skew figure of 18.5 ps is that of
shift mode at SS (an order-queue flop of the packer); functional port
registers lie within 6.9 ps (SS), 7.2 ps (TT) and 8.0 ps (FF) of the mean,
and the register clock's within 4.7 ps. Clock skew is 35.5 ps, the drop
1.42% on VDD and 1.76% on VSS at the workload's 47.2 mW with the grade's SRAM
power, wire length 311,285 um, and the check proved mutant 23 in 10.3 CPU s
(sampled from ``/proc``). With the BUFx4 driver on ``clk`` the mean core clock
arrival is 371.5 ps at SS, 257.7 ps at TT and 193.8 ps at FF.

Full-load power scaled from release 1.3 by the clock alone would be 16.83 mW,
so the grade draws 2.3% more. The spares stand at release 1.3's 42 places,
and the abstract equals release 1.3's byte for byte. The tree stage hung the
same ten SRAM port gates higher in their branches as in release 1.3, yet hold
repair put 65 cells on SRAM inputs, where release 1.3 needed none. Their cause
is traced in section 7; they meet hold and are stated. G1's figures were
+28.0 ps setup, +11.8 ps hold, 31.6 ps port skew, 1.76% drop, 17.121 mW and
893 hold cells.

5 Release 1.3 and 1.4 unchanged
===============================

The scripts that the grade changed (the floorplan, the tree stage, the
settings and their reader, the synthesis script and the make rules) leave
releases 1.3 and 1.4 as they were.
Their final DEF and netlist, rebuilt with the changed scripts by ``make final``
and ``make eco1-final``, have the same checksums as before the change.

=================================  ========================  ========================
File                               Before                    After
=================================  ========================  ========================
Release 1.3 final DEF              ``b79ea9f8d7d10737...``   ``b79ea9f8d7d10737...``
Release 1.3 final netlist          ``711f5ddff4e469ad...``   ``711f5ddff4e469ad...``
Release 1.3 synthesized netlist    ``494787277e62a464...``   ``494787277e62a464...``
ECO 1 final DEF                    ``f8d290a2bba5f75d...``   ``f8d290a2bba5f75d...``
ECO 1 final netlist                ``c461499828e1b0f3...``   ``c461499828e1b0f3...``
ECO 1 reference netlist            ``81b2a952cb58ed9c...``   ``81b2a952cb58ed9c...``
=================================  ========================  ========================

6 Not run
=========

No path failed in any run, so no fix of the loop's clock arrival, the select
fanout, the plane placement or the threshold flavour was tried, and no RTL
change was made or needed. G2's sign-off ran no further than its failed
clocks check, and G1's and G2's own checks are not kept beside G3's.

7 Hold cells on SRAM inputs
===========================

All 65 hold cells on SRAM inputs of G3 sit in front of staging SRAM 0 of the
ingest unit (``u_slice_ingest.g_staging[0]``), one ``HB1xp67`` on each of 57
write data inputs, 7 address inputs and the write enable. The tree stage's
hold repair put in 64 of them and the shift round one, on write data bit 63.
Staging SRAM 1 and the lane SRAMs got none.

The cause is the depth of that SRAM's port gate in the grade's tree. The
grade's root tree is one level deeper than release 1.3's: 51 of its 80 clock
gates hang five buffers below the clock port, where 43 of release 1.3's hang
four. The tree stage then hangs each SRAM port gate up to two levels higher,
but only onto a net that a BUFx8 or larger drives. In release 1.3 the gate of
staging SRAM 0 rose two levels, to the third buffer below the port, one level
above the gate of the write stage that launches the SRAM's inputs and on the
same branch. In the grade it rose one level only, because the net above is
driven by a BUFx4 (``clkbuf_4_5__f_clk``), and it stayed five buffers deep,
as deep as the write stage's gate, on a branch that leaves the write stage's
after the second buffer. Staging SRAM 1 rose two levels in both layouts. The
stage's log line (``10 SRAM port gates hung up to 2 levels higher``) reads the
same in both layouts, since it counts the gates moved and not their levels.

At FF the SRAM's clock therefore reaches its pin 8.8 ps after the launching
flops' clock, where it came 21.6 ps before it in release 1.3, and the shorter
common path gives back 7.9 ps of reconvergence pessimism instead of 15.5 ps.
The view's 50 ps hold time and the 8 ps hold uncertainty are the same in
both layouts, and the data path is 4 ps longer in the grade, so the worst
slack of the SRAM's inputs before repair fell from +39.4 to +5.5 ps. None of
them missed the 5 ps margin, but 65 of the 74 were under 20 ps.

Once the hold repair runs for ends that miss the margin, it also pads ends
that meet hold narrowly. At the grade's tree stage 181 other ends missed, and
the repair put one delay cell on each of the 64 inputs of staging SRAM 0
under 19 ps (+5.5 to +18.9 ps). The next input, address bit 3 at +20.0 ps,
got none, and neither did release 1.3's closest SRAM input, a lane SRAM's read
address at +19.7 ps, when 188 ends missed there. The shift round on extracted
wires found one failing end and added 484 cells, among them the one on bit 63,
which stood at +17.2 ps. The report of hold causes counts only the
ends under the margin, so its macro row reads 0 endpoints at the tree stage in
both layouts, and only its buffer column at ``5_1_cts`` shows the grade's 64.

The other candidates do not explain it:

- The early-leaf pads are put in after the gates are lifted, sit on the two
  leaves of the configuration stage, and lie on neither clock path. The hold
  check does not use the mean arrival.
- The check compares one clock edge, so the period enters neither side. The
  SRAM's and the write stage's gates delay the clock by 22.7 and 17.4 ps at
  FF in the grade, against 24.4 and 17.5 ps.
- The SRAM clock pin sits behind one BUFx12f under its gate in both layouts,
  with 2.7 ps of wire against 3.0 ps, and the view has no insertion delay.
- The macro's view is the same file at SS and FF in both layouts.

The tree settings are release 1.3's, and the tree builder's other inputs, the
netlist and the placement, are the grade's own. Which of their features gave
the extra level was not traced, and no fix was tried.

The next table gives each kind of SRAM input with the worst hold slack at FF
at the tree stage, before repair, and the clock arrivals at the SRAM's pin and
at the launching flop of that worst path, in ps. Both layouts' timing is the
flow's own on placement estimates. The lane SRAMs' write masks are tied and
have no hold check.

================================  ======  =====  =====  ======  ======  =============  =============
                                          Hold cells    Worst slack     SRAM clock, launch flop
--------------------------------  ------  ------------  --------------  ----------------------------
Input kind                        Inputs  1.3    Grade  1.3     Grade   1.3            Grade
================================  ======  =====  =====  ======  ======  =============  =============
Staging SRAM 0, write data        64      0      57     +39.4   +5.5    174.1, 195.7   188.3, 179.5
Staging SRAM 0, address           8       0      7      +56.9   +6.7    174.1, 193.3   188.3, 180.0
Staging SRAM 0, write enable      1       0      1      +74.4   +15.7   174.1, 196.6   188.3, 180.0
Staging SRAM 0, chip enable       1       0      0      +75.2   +44.6   174.1, 196.6   188.3, 180.0
Staging SRAM 1, all               74      0      0      +35.9   +31.4   181.5, 195.8   163.7, 179.5
Lane SRAMs, all checked           320     0      0      +19.7   +22.0   186.5, 198.9   175.5, 183.2
================================  ======  =====  =====  ======  ======  =============  =============

The worst write data input of staging SRAM 0 is broken down below, at the tree
stage and on the final layout with the flow's extraction, in ps at FF. The
grade's final figure is that of bit 59, which has no hold cell.

================================  ======  ======  ======  ======
                                  Tree stage      Final
--------------------------------  --------------  --------------
Figure                            1.3     Grade   1.3     Grade
================================  ======  ======  ======  ======
Launching flop's clock, early     195.7   179.5   191.8   177.4
SRAM clock pin, late              174.1   188.3   167.7   184.5
SRAM clock less launch            -21.6   +8.8    -24.1   +7.1
Data path from the flop's clock   60.3    64.3    59.7    78.6
View's hold time                  50.0    50.0    50.0    50.0
Reconvergence pessimism removed   15.5    7.9     15.1    7.9
Slack                             +39.4   +5.5    +40.8   +21.4
================================  ======  ======  ======  ======

The new report ``flow/sram_hold.tcl`` printed these lines for the grade and
for release 1.3 at the tree stage, and ``flow/hold_causes.tcl`` the macro row
of the grade at ``5_1_cts``::

   SRAM                                         Group     Inputs Under   Slack  Launch    SRAM    Skew   Data  Hold Credit  Worst input
   u_slice_ingest.g_staging[0].u_sram.u_macro   wd_in         64     0     5.5   179.5   188.3    +8.8   64.3  50.0    7.9  wd_in[24]
   u_slice_ingest.g_staging[0].u_sram.u_macro   wd_in         64     0    39.4   195.7   174.1   -21.6   60.3  50.0   15.5  wd_in[16]

   Kind         Endpoints      Worst  Buffers  Worst endpoint
   macro               0                  64

Neither layout was changed. Their stage databases (``4_3_placed``,
``5_0_tree``, ``5_1_cts``, ``6_2_route`` and ``8_1_final`` with their SPEF)
and stage lists of added cells were copied from ``build/flow`` and
``build/g1200/flow`` to ``build/g1200-trace``. The timing scripts below ran
on the copies with the layout command of ``tools/tools.mk`` at four threads,
with ``FLOW_BUILD`` set to the copy and each layout's own settings and
functional constraints, or ``constraints/shift.sdc``:

- ``flow/sram_hold.tcl``, kept in the flow, with ``HOLD_STAGE`` set to
  ``5_0_tree``, ``5_1_cts`` and ``8_1_final`` in functional mode and to
  ``6_2_route`` in shift mode. It writes ``reports/STAGE.MODE.sram_hold``
  with the figures of the tables for every SRAM and input group. On
  constraints that removed every hold check of staging SRAM 0 it stopped with
  an error, as it must.
- ``flow/hold_causes.tcl`` with ``HOLD_STAGE`` set to ``5_0_tree`` and
  ``5_1_cts``, in functional mode.
- The tree stage replayed from the copy of ``4_3_placed``, with each lifted
  gate's net printed before and after and nothing saved. It built the stored
  trees buffer for buffer (1,658 and 1,565 tree buffers by name and place),
  and for the grade it repeated the stage log's repair: 8,184 resized cells,
  181 failing ends, 292 hold buffers, 64 of them on SRAM inputs. With a hold
  margin of 0 it still put 64 cells on those inputs, with 115 failing ends.
- The hold repair alone on the grade's ``5_1_cts`` with the 64 cells taken
  out in memory. At a 5 ps margin it found no failing end and added nothing.
  At 6 ps it found one, write data bit 24 at +5.5 ps, and added 100 cells,
  64 of them on the same SRAM inputs.
- The stage of each hold cell, taken from the copied stage lists with the
  sort of ``scripts/cell_kinds.py`` on each final netlist.

The replay and the repair trials were scratch scripts and are not kept. The
figures are the flow's own and were not repeated by sign-off, and the grade's
layout stays as it is.
