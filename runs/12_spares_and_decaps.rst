.. ============================================================================
.. 12_spares_and_decaps.rst : spare cells and decap fill of flow run 9
.. ============================================================================

===============================================
Run 9: spare cells and decap fill (release 1.3)
===============================================

Release 1.3 puts spare cells for metal-only fixes and the kit's decap cells
into the base layers of release 1.2, with no change to the RTL, the
constraints, the outline, the pins or the testbench. Every figure below is
against release 1.2 (flow run 8, commit f22e3ea), whose final netlist this
machine rebuilt with the same cell count, area and power before run 9
started.

1 Spare groups
==============

1.1 Kinds
---------

A fix found after the base layers are made has to be built from cells that
are already there. The final netlist of release 1.2 is mostly inverters,
two-input AND and NOR, AND-OR and OR-AND gates and scan flops, and the fixes
that its logic invites are a gate or an inversion on a condition, a select
between two values, a compare bit and a state or pipeline bit. Each group
therefore holds, in two rows (``spare_rows`` in ``flow/settings.tcl``):

=====================  =====================================  =====
Kind                   Cell                                   Count
=====================  =====================================  =====
Scan flop              ``SDFHx1``, the design's own flop      1
Inverter               ``INVx1``                              2
NAND, NOR              ``NAND2x1``, ``NOR2x1``                2 each
AND                    ``AND2x2``                             1
AND-OR-invert          ``AOI21x1``                            1
OR-AND-invert          ``OAI22x1``                            1
Exclusive-OR           ``XOR2x2``                             1
Buffer                 ``BUFx4``                              1
Tie cells              ``TIEHIx1``, ``TIELOx1``               1 each
=====================  =====================================  =====

The 14 cells take 2.9 by 0.54 um and 1.50 um2. The inputs of the NAND and
AND gates are tied high and all others low, each through its own group's tie
cells, and every output is open. Names are ``spare_NN_KINDi``.

1.2 Place
---------

The floorplan script places the groups after the taps and the pins, before
the scan swap and global placement, and fixes them. It takes the rows, the
macro keep-outs (each SRAM with its 1.08 um halo and the 5 um band in front
of its pins) and the unit columns from the database. The groups start on a
staggered grid of three lines: with lines dy apart and groups dx apart on a
line, every point lies within dx/4 + dy/2 of a group centre, and the outer
lines reach the core's edge within dx/2 plus their distance from it. For a
grid reach of 20 um on the 62.64 um height this gives dy = 25.66 um and dx =
28.68 um, 35 groups. A group that falls into a keep-out is moved sideways
out of it. The script then samples the core outside the macros every micron
and adds a group at the farthest point until every point lies within 25 um
less the group's own spread (1.72 um) and a micron for the sampling; seven
were added. Each group goes on the nearest free span of two rows, clear of
the taps. The pins are placed before the groups, so they stay where release
1.2 has them, and the abstract is unchanged.

=========  ======  ============================================================
Column     Groups  Spare flops clocked by
=========  ======  ============================================================
Register   3       ``u_register_file.u_configuration`` gate (register writes)
file
Lane 0     8       ``g_lane[0].u_lane.u_config_gate`` (slice loads)
Lane 1     8       ``g_lane[1].u_lane.u_config_gate``
Centre     10      ``u_slice_ingest.u_header`` gate (slice headers)
Lane 2     6       ``g_lane[2].u_lane.u_config_gate``
Lane 3     7       ``g_lane[3].u_lane.u_config_gate``
=========  ======  ============================================================

The map of every spare cell, from the final layout, is the hand-off file
``views/griselinia_cs_spares.csv``.

1.3 Clock, scan and repair
--------------------------

A spare flop with its clock pin tied is an unclocked register, and one on the
free-running clock costs about 1 uW at idle. Each spare flop's clock pin is
therefore on a gated branch of the unit whose column holds its group, one
that is closed in the idle window. In the own power runs of release 1.2 all
of these gates had no output toggles in the idle window. In run 9 the 42
spare flops draw 0.0000 mW at idle and in the two busy runs (``make
cell-kinds``), leakage aside.

The stitch leaves ``spare_*`` out, and both chain checks show every other
scan flop on a chain and every spare flop on none (floorplan check: "14492
of 14492 scan flops on a chain, 42 of 42 spare flops on none"). The spare
gates and their tie nets are marked do-not-touch, so that repair neither
uses nor resizes them. The flops are left free, because a fixed sink stops
the tree builder; the spare check confirms that every spare keeps its cell.

1.4 Check
---------

``make own-spares`` reads the final DEF and proves the kinds, the ties, the
open outputs, the flops' clock nets, the reach and the area share, and
writes the spare map (``scripts/README.rst``). ``make own-spares-fails``
shows it failing on a DEF without ``spare_05_xor0``, with input A of
``spare_07_nand0`` cut, and on settings with a reach of 5 um. On run 9:

=====================  ==========================================================
Figure                 Run 9
=====================  ==========================================================
Groups, cells          42 groups, 588 cells, 63.07 um2
Area share             0.77% of 8,243.71 um2 (target 0.5% to 2%)
Farthest logic cell    flop 22.22, NAND 22.06, NOR 22.06, inverter 23.11,
from a spare (um)      AND-OR/OR-AND-invert 22.30, exclusive-OR 23.14,
                       BUFx4 22.27, tie high 22.79, tie low 22.95 (limit 25)
Logic cells reached    lanes 28,642, ingest 1,246, packer 3,129, register
                       file 1,221
=====================  ==========================================================

1.5 Sign-off of the spares
--------------------------

On a build with spares (trial d below, whose spare cells and connections are
those of run 9), ``signoff run --only structure,equiv,rtl`` with its own
output folder passed all three: structure 7 of 7, equiv 6 of 6 and rtl 7 of
7 (340 s; 134 of 44,333 compare points rest on random cycles, the
multipliers' scaled products, as in earlier releases). No ``[[allow]]``
entry was needed for the spares' constant outputs, and neither check took
the unread spare flops amiss.

2 Decap fill
============

The fill step gives the placer's filler command the kit's decap cells
(``DECAPx10``, ``x6``, ``x4``, ``x2``, ``x1``) and fillers, each in both
flavours, in one list: each gap takes the widest cells that fit, so decaps,
largest first, go into every gap that takes one, and fillers close the rest.
A pass of decaps alone stopped at the first gap that they could not close
(``Could not fill gap of 303 sites``). Run 9 holds 35,714 decaps (7,902.1
um2) beside 21,070 fillers (436.6 um2). Sign-off's DRC and LVS passed with
them (section 4). The kit's Liberty has no decap cell, so their leakage is
not modelled, and they are counted apart from the standard cells, as
sign-off counts them.

3 Trials
========

Each trial was taken to the final netlist and judged with the own power
check and ``make cell-kinds``, at six to eight threads. Power is standard
cells at TT in mW, hold counts the cells that hold repair added, area is
standard cells with the spares in um2, and setup, hold and the port-register
offset are the flow's own at SS on extracted wires (ps). Root is the count
of root-tree buffers.

=====  ==================================================  ======  ========  =====  ====  =======  =====  ====  ====  ====
Trial  Change                                              Idle    Workload  Hold   SRAM  Area     Setup  Hold  Port  Root
=====  ==================================================  ======  ========  =====  ====  =======  =====  ====  ====  ====
8      Release 1.2, rebuilt here                           0.828   14.726    916    45    8,174.8  29.7   11.3  11.7  72
a      Spares before the pins, in placement and tree       0.987   14.638    1,065  0     8,254.5  27.8   12.0  6.7   114
b      a, spare flops off the tree, hung on after it       1.027   14.914    1,028  146   8,269.9  29.7   12.6  10.7  122
c      b, spare clocks out of global placement             0.896   14.739    1,164  38    8,267.5  33.1   11.6  12.9  105
d      c, spare flops in the tree again                    0.922   14.565    958    2     8,253.3  30.1   11.0  14.3  103
e      d, spares placed after the pins                     0.850   14.893    867    0     8,243.6  27.7   12.0  15.6  85
f      e, spare flops off the tree (as b)                  0.988   15.149    1,144  53    8,340.0  19.2   11.3  10.7  128
g      e, sink clusters up to 60 um across                 0.890   14.748    843    47    8,252.2  36.3   11.6  21.4  97
h      e, root-tree delay pads made BUFx2                  0.825   14.949    788    0     8,276.5  35.1   11.1  22.1  85
i      h, pads in front of port registers kept             0.833   14.879    807    0     8,238.3  28.1   11.2  19.5  85
j      i, also pads in front of gates of port registers    0.842   14.896    906    0     8,243.7  36.0   11.9  15.3  85
=====  ==================================================  ======  ========  =====  ====  =======  =====  ====  ====  ====

Trials a to d placed the groups before the pins, and the pin placer then
moved 205 of the 252 pins, by up to 31.1 um (trial d against release 1.2);
from e on every pin is where release 1.2 has it. In a,
global placement pulled the configuration and header gates towards their far
spare flops. The idle power of every trial from a to g lies above release
1.2's, and almost all of the difference is the root tree (72 buffers and
0.450 mW in release 1.2; 85 to 128 buffers and 0.483 to 0.653 mW here). The
tree builder's topology follows the placement, which the fixed groups change:
in b its root split into two halves first, which added a level to the lane
gates and padding chains to the root flops, and latency rose from 408-438 ps
to 456-476 ps. Taking the spare flops off the tree while it is built (b, f)
did not help, and wider sink clusters (g) gave no fewer root buffers.

The cause that can be mended is the padding. In e, 25 of the 85 root-tree
buffers are BUFx4 cells that drive one other tree buffer next to them, at
the full clock rate, only to delay the root flops and gates to the lanes'
latency. A BUFx2 takes half the internal energy, and at SS is about 9 ps
faster into one buffer input (24.4 against 33.5 ps at the smallest load).
Trial h made every such pad a BUFx2 and met the idle target, but the earlier
branches put a reset-tree register 22.1 ps ahead of the mean, against 15.6
in e. Trial i kept the pads in front of port registers, and j also those in
front of clock gates whose flops are port registers; j keeps the port
offset of e and is kept.

4 Result
========

Trial j is run 9. The whole sign-off of its working build (sources of commit
6dcacec, with the rebuilt views) ran with ``--record`` beside the locked
limits and ended::

   SIGNOFF PASS griselinia_cs: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 41 minutes at eight threads. The record check wrote the figures and
compared none, and commit 7bab1da holds the new ``runs/signoff.csv``. DRC
(0 violations) and LVS passed with the decaps in the GDS. The mutant check
caught 26 of 30 and 19 of 20; the proof of mutant 23 ran from 00:39:02 to
00:39:13 by its files' times, 11.5 s, within the 20 CPU-second limit. The
own checks passed on the same build once the scan check stopped counting
the spare flops as flops without a scan input (commit a6f9ff8).

The figures that moved against release 1.2 are listed below. The other 13
(throughput, windows, outline, cells at synthesis, endpoints and
exceptions) did not change.

=======================  =============  =============
Figure                   Release 1.2    Run 9
=======================  =============  =============
``setup_slack_ns``       0.039268       0.048382
``hold_slack_ns``        0.011086       0.011849
``cell_area_um2``        8,174.76       8,243.71
``power_mw``             41.3246        41.4947
``wire_length_um``       315,460        311,096
=======================  =============  =============

The targets of release 1.3 are listed below against release 1.2, each from
its own run: sign-off for timing, area and the clock figures, the own power
check at TT and ``make cell-kinds`` for power and kinds, the spare check for
the spares.

====================================  ===================  =========================  ======================  ====
Figure                                Release 1.2          Run 9                      Target                  Met
====================================  ===================  =========================  ======================  ====
Spare area                            --                   63.07 um2, 0.77% of        0.5% to 2%              yes
                                                           8,243.71 um2
Reach, farthest logic cell            --                   23.14 um (exclusive-OR)    at most 25 um           yes
Setup at SS                           +39.3 ps             +48.4 ps                   at least +20 ps         yes
Hold                                  +11.1 ps             +11.8 ps (FF)              at least +5 ps          yes
Cells added by hold repair            916                  906                        at most 1,000           yes
Of those, on SRAM inputs              45                   0                          at most 100             yes
Standard cells less spares            8,174.8 um2          8,180.6 um2 (+0.07%)       at most +1%             yes
Idle, standard cells                  0.828 mW             0.842 mW (+1.6%)           at most +2%             yes
Full load, standard cells             14.726 mW            14.896 mW (+1.2%)          at most +2%             yes
Mean arrival, SS, ideal edge          365.0 ps             366.8 ps (+1.8)            within 10 ps            yes
Mean arrival, FF, ideal edge          195.4 ps             195.8 ps (+0.4)            within 10 ps            yes
Mean arrival with BUFx4, SS/TT/FF     394.0/272.8/205.0    393.9/273.6/205.5 ps       --
Registers on port paths, from mean    22.6 ps              22.5 ps                    at most 30 ps           yes
Clock skew, ``core_clk``              36.8 ps              34.7 ps                    no bar
Idle over full load                   5.6%                 5.7%                       at most 15%             yes
One lane over full load               28.2%                28.4%                      at most 40%             yes
Flops behind clock gates              99.5% of 14,492      99.5% of 14,534            at least 90%            yes
Static IR drop                        1.56%                1.56% (10.9 mV)            at most 3%              yes
Placed cells                          40,867               41,544                     no bar
Decaps                                --                   35,714, 7,902.1 um2        --
====================================  ===================  =========================  ======================  ====

The ideal-edge mean arrivals are those that the hand-off constraints fold
into the port delays; the driver figures are sign-off's. The gated share of
run 9 counts the 42 spare flops, all gated; sign-off's ``registers`` figure
stays at 14,492. The idle figure meets its target by 2.6 uW (0.845 mW
allowed), which rests on the root-tree pads of trial j.

5 Cell kinds of release 1.2 and run 9
======================================

``scripts/cell_kinds.py`` gained a spare kind and counts decaps apart, so it
was run again on release 1.2's final netlist, rebuilt here. Both tables come
from the same script. Power is at TT in mW.

=====================================  ================  ===================  ===============  ===================
Kind                                   Cells (1.2 / 9)   Area, um2 (1.2 / 9)  Idle (1.2 / 9)   Full load (1.2 / 9)
=====================================  ================  ===================  ===============  ===================
Logic                                  34,507 / 34,719   7438.366 / 7457.087  0.2285 / 0.2310  9.0827 / 9.2532
Clock tree                             2,041 / 2,170     391.531 / 410.587    0.5153 / 0.5277  4.7474 / 4.9589
  Root tree (clk), buffers             72 / 85           9.914 / 10.848       0.4500 / 0.4744  0.4500 / 0.4744
  Lane 0 gated clocks, gates           108 / 108         28.344 / 28.344      0.0004 / 0.0004  0.0619 / 0.0614
  Lane 0 gated clocks, buffers         286 / 307         48.741 / 53.246      0.0001 / 0.0001  0.9434 / 1.0106
  Packer gated clocks, gates           43 / 43           11.285 / 11.285      0.0172 / 0.0172  0.0177 / 0.0177
  Packer gated clocks, buffers         222 / 222         29.539 / 33.330      0.0001 / 0.0001  0.0037 / 0.0037
  Ingest gated clocks, gates           14 / 14           3.674 / 3.674        0.0056 / 0.0056  0.0077 / 0.0077
  Ingest gated clocks, buffers         39 / 43           6.211 / 8.238        0.0000 / 0.0000  0.0197 / 0.0215
  Register file gated clocks, gates    10 / 10           2.624 / 2.624        0.0059 / 0.0052  0.0061 / 0.0054
  Register file gated clocks, buffers  21 / 22           3.922 / 3.849        0.0291 / 0.0177  0.0303 / 0.0189
  Other gated clocks, gates            13 / 13           3.412 / 3.412        0.0052 / 0.0052  0.0058 / 0.0058
  Other gated clocks, buffers          27 / 35           4.855 / 5.686        0.0000 / 0.0000  0.0055 / 0.0070
Hold cells                             916 / 906         56.658 / 57.285      0.0503 / 0.0556  0.0433 / 0.0445
  SRAM input                           45 / 0            2.624 / 0.000        0.0000 / 0.0000  0.0017 / 0.0000
  D pin from a port                    301 / 336         20.674 / 23.867      0.0503 / 0.0556  0.0349 / 0.0389
  Other D pin                          152 / 146         8.865 / 8.515        0.0000 / 0.0000  0.0007 / 0.0009
  Scan link                            413 / 414         24.174 / 24.261      0.0000 / 0.0000  0.0061 / 0.0047
  Scan enable                          2 / 7             0.131 / 0.437        0.0000 / 0.0000  0.0000 / 0.0000
  Clock gate enable                    0 / 1             0.000 / 0.058        0.0000 / 0.0000  0.0000 / 0.0000
  Output port                          0 / 0             0.000 / 0.000        0.0000 / 0.0000  0.0000 / 0.0000
  Mixed                                3 / 2             0.190 / 0.146        0.0000 / 0.0000  0.0000 / 0.0000
Other repair cells                     3,174 / 2,932     273.973 / 241.766    0.0073 / 0.0014  0.8306 / 0.6173
Port buffers                           229 / 229         14.230 / 13.909      0.0271 / 0.0262  0.0220 / 0.0219
Spare cells                            0 / 588           0.000 / 63.073       0.0000 / 0.0001  0.0000 / 0.0001
  Flops                                0 / 42            0.000 / 15.309       0.0000 / 0.0000  0.0000 / 0.0000
  Gates and ties                       0 / 546           0.000 / 47.764       0.0000 / 0.0001  0.0000 / 0.0001
Standard cells                         40,867 / 41,544   8174.758 / 8243.707  0.8284 / 0.8420  14.7260 / 14.8959
Decap cells                            0 / 35,714        0.000 / 7902.127     0.0000 / 0.0000  0.0000 / 0.0000
Fill cells                             294,406 / 21,070  8407.630 / 436.554   0.0000 / 0.0000  0.0000 / 0.0000
Tap cells                              2,823 / 2,823     82.319 / 82.319      0.0000 / 0.0000  0.0000 / 0.0000
=====================================  ================  ===================  ===============  ===================

Lanes 1 to 3 are left out of the clock-tree rows; they follow lane 0. The
decap row of release 1.2 is empty, since its fill held no decaps. Release
1.2's fill cells were all fillers, so its fill row is the decaps and fillers
of run 9 together. The clock sinks of run 9 hold the 42 spare flops: 8 on
lane 0's gated clocks, 8 on lane 1's, 6 on lane 2's, 7 on lane 3's, 10 on
the ingest's and 3 on the register file's. Sign-off's ``cell_area_um2``
(8,243.71 um2) and ``placed_cells`` (41,544) equal the standard-cell row of
run 9.

6 What was not run
==================

No ECO was made with the spares: the ``frozen`` check of a metal-only fix is
for the change that uses them. The spare map gives each cell's place; the
pins of each cell are those of the kit's LEF. Decap leakage is not in any
power figure, since the kit has no model of it. The power figures rest on a
zero-delay simulation at TT, and the SRAM figures on typical-only views.
