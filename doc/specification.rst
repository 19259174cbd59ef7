.. ============================================================================
.. specification.rst : Griselinia-CS block specification
.. ============================================================================

=================================
Griselinia-CS block specification
=================================

1 Design
========

Griselinia-CS is the charge solver of the liquid-argon TPC readout ASIC. For one
time slice of one detector region it takes the charge measured on 32 wire
groups of each of the three planes (U, V and W) and the candidate crossings that
the upstream cell builder forms from them. It finds the non-negative charge at
each crossing by L1-regularized least squares, run as a fixed number of
projected gradient iterations. Four region lanes each solve one slice at a time.
The ASIC carries eight instances of the block, one per anode-plane face, and
each is hardened flat in ASAP7 at 1.0625 GHz (941 ps). A speed grade at
1,200 MHz (833 ps) has the same function, outline and pins (section 8.4).

The ports, word layouts, register map, reset behaviour and the outcome of every
meeting of requests are given in the Griselinia-CS interface datasheet. This
document gives the structure, the budgets and the implementation plan.

The names below are used by the sign-off limits and are kept exactly.

=======================================  ==========================================
Item                                     Name
=======================================  ==========================================
Level (top module, sign-off name)        ``griselinia_cs``, one flat level
Core clock                               ``core_clk`` on port ``clk``, 941 ps
Register clock                           ``reg_clk``, generated, 1,882 ps, ``func`` only
Modes                                    ``func``, ``shift`` (scan shift at 100 MHz)
Port prefixes                            ``s_axis_``, ``m_axis_``, ``s_axil_``, ``scan_``
Sizing parameter                         ``LANES``, 4
Configuration of the 1,200 MHz grade     ``griselinia_cs_1200``
=======================================  ==========================================

2 Data flow
===========

A slice enters on the south edge as a header, 32 group words and N crossing
words. The slice ingest unit checks it and writes the group and crossing words
into one of four slots in the two staging SRAMs. A slice with N = 0, the commonest
case, takes no slot and goes straight into the order queue of the output
packer. A complete slot is dispatched in acceptance order to the lowest-numbered
free lane, which copies the configuration, loads the 32 + N words into its own
SRAM and solves the slice. After the last iteration the lane offers the
crossings above its copy of the threshold to the output packer, which sends
the results and a trailer for each slice, in acceptance order, on the north
edge.

3 Clocks, reset and modes
=========================

3.1 Clocks
----------

``core_clk`` runs every unit. ``reg_clk`` is ``core_clk`` passed by an
integrated clock gate in every second cycle, so it is a divide-by-two with a
25% duty cycle that shares the core tree. It is declared on the gate's output
pin with ``create_generated_clock -edges {1 2 5}``. Paths between the two
clocks are single-cycle paths of the core clock, so the block has no
asynchronous crossing. ``reg_clk_phase`` is a registered copy of the divider
state, from which a bus master and the testbench find the ``reg_clk`` edges.

3.2 Reset
---------

``rst_n`` is synchronous to ``core_clk``. It is registered at the west edge and
distributed through a pipelined reset tree with one stage for each lane pair.
Every flop is reset synchronously, so every clock gate, the divider's included,
is held open by its reset stage while reset is asserted. The divider state is
reset to a fixed value, so ``reg_clk`` runs at the core rate during reset and
divides from a known phase afterwards. The register file is released two core
cycles after the divider, at a ``reg_clk`` edge, so that it never sees two
``reg_clk`` edges one core cycle apart out of reset. An assertion in the RTL
checks this in every simulation.

The minimum reset length of 16 core cycles covers the three stages of the reset
tree, one cycle for the clock gates' enable registers, the register clock,
which runs at the core rate in reset, and the deepest handshake pipeline, with
a margin of more than half. The exact timing after reset is in the interface
datasheet, section 6.

3.3 Modes
---------

The block has two modes, each with its own constraint file.

=========  =============  ===============  ================================================
Mode       ``core_clk``   ``reg_clk``      ``scan_en``
=========  =============  ===============  ================================================
func       941 ps         1,882 ps         held at 0 by case analysis
shift      10 ns          not defined      free; every clock gate is held open by it
=========  =============  ===============  ================================================

In ``shift`` every clock gate passes the clock, so all flops shift on one clock
and no lockup latch is needed. In the 1,200 MHz grade ``func`` has ``core_clk``
at 833 ps and ``reg_clk`` at 1,666 ps, and ``shift`` is the same (section 8.4).

4 Units
=======

The block contains the units below. The estimates are the requirements'
figures, and the measured cells come from the first synthesis of the whole
block at SS and 941 ps (run 3 of the flow records), before scan, the clock tree
and repair.

========================  =================================================  ========================  ============  =========
Unit (module)             Function                                           Memories                  Cells (est.)  Cells
========================  =================================================  ========================  ============  =========
``region_lane`` (x 4)     Sequencer, lane SRAM, three accumulator files,     one ``sram_1r1w_128x64``  12,000 each   7,229 each
                          three weight multipliers, update datapath,
                          output pass
``output_packer``         Order queue, trailers for empty slices, lane       none                      block level   3,145
                          result collection, formatting, transmitter
``slice_ingest``          Receiver decoding at the port, header and length   two ``sram_sp_256x64``    block level   1,255
                          checks, four slot descriptors, staging, dispatch
``register_file``         AXI4-Lite slave on ``reg_clk``, configuration,     none                      block level   1,224
                          status, counters, distribution pipeline
Lane-pair stages          Dispatch and result registers at each lane pair    none                      block level   236
Other block level         Divider, reset tree, configuration stage, glue     none                      block level   1,033
Total                                                                                                  54,000        35,809
========================  =================================================  ========================  ============  =========

The block level comes to 6,893 cells against the estimate of 6,000, and each
lane to 7,229 against 12,000, of which 2,941 are flops. The lane estimate
assumed more logic around the accumulator files than the datapath needs, and
no cell has been added to reach it. ``LANES`` stays at 4, because it is nearest
the planned size (three lanes would give about 28,600 cells) and because the
one-lane power target needs an idle ratio within 20% at four lanes but within
10% at three. After scan, repair and taps the placed block has 38,244 cells.
The locked ``cells`` setting of 108,000 is a bound on synthesis and not the
planned size, since with the size check's ratio of 1.5 it allows 162,000
synthesized logic cells, three times the planned 54,000. The limits of the
1,200 MHz grade keep the same setting. Its synthesis of release 1.4's RTL at
833 ps gives 36,611 cells, of which 14,492 are flops, and 7,440 cells in a lane.

SRAMs and clock gates are instantiated only through the wrappers
``sram_sp_256x64``, ``sram_1r1w_128x64`` and ``clock_gate``.

5 Lane
======

5.1 Storage
-----------

The lane SRAM holds crossing word c at address c (0 to 95) and group word g at
address 96 + g. Each accumulator file holds 32 entries of 20 bits as flops, one
file for each plane. Each entry's 20 flops sit behind their own clock gate,
enabled by a registered one-hot entry select.

5.2 Passes
----------

Each iteration runs three passes, as defined in section 4 of the interface
datasheet.

1. Forward. The files are cleared in a turnaround cycle, with every entry gate
   open, and each crossing then adds its charge to entry ``idx[p]`` of file p.
   The add is a one-cycle loop (read the entry, add, saturate, write back), so
   consecutive crossings on one group see each other's update.
2. Residual. For each group and each plane in parallel, the weighted difference
   replaces the accumulator entry. The three 5 x 20-bit multipliers have operand
   isolation, so their inputs are held at zero outside this pass.
3. Update. For each crossing the three residuals are read, summed, shifted with
   rounding, reduced by the regularization constant, added to the charge and
   clamped. The new charge is written to the same address on the write port.

After the last iteration an output pass reads the crossings and offers those
above the lane's copy of the threshold to the packer.

5.3 Pipeline
------------

Every pass sends one SRAM read a cycle. The read data is registered two cycles
after the read is sent (cycle k + 2), before any logic, because the SRAM's
clock-to-output of about 240 ps with its derate leaves no room for logic in
the same cycle. The stages of each pass are listed below, counted from the
cycle k in which the read is sent.

==========  ==============================================================================
Pass        Stages after the read data register (k + 2)
==========  ==============================================================================
Forward     One-hot entry selects registered at k + 2, one-cycle accumulate loop at k + 3
Residual    d = sat(m - acc) and the weight registered at k + 2 (zero outside the pass),
            rounded product at k + 3, saturated write-back at k + 4
Update      U plus V at k + 3, plus W at k + 4, rounding shift at k + 5, constant and clamp
            at k + 6, write port at k + 7
Output      Threshold compare at k + 2, four-entry queue, then the result register, which
            holds under back-pressure
==========  ==============================================================================

The accumulator clear travels with the first read of the forward pass and
takes effect at its k + 2, after the last update read of the accumulators and
before the first accumulate, so it costs no cycle. One idle cycle follows the
forward pass, so that the residual reads come after the last accumulate, and
one follows the residual pass for the same reason.

A pass that reads crossings after an update pass waits until the update's
write of each crossing has been issued, so a small slice (N = 1 or 2) never
reads a stale charge. The gap is the larger of the turnaround and the update
latency less N plus one. The lane never reads and writes one SRAM address in
the same cycle, and the SRAM model returns X if it does.

6 Cycle budget
==============

A lane must finish a full slice (96 crossings, 16 iterations) in at most 4,100
cycles, load and output included, so that four lanes retire one slice every
1,025 cycles. Each pass issues its SRAM reads while the previous pass drains,
which leaves at most three idle cycles between passes. Staging slots alternate
between the two staging SRAMs, and a dispatch read has priority over an ingest
write, so a load is never stretched. A word for an SRAM that a load reads waits
in that SRAM's write register, and the port takes no further word for it until
the load ends. Words are decoded as they cross the port, so a slice's queue
entry, counts and status never wait for a load. The budget is derived below.

====================================================  ===================  ===================
Phase                                                 Budget (cycles)      Lane RTL (cycles)
====================================================  ===================  ===================
Load from staging (32 group and 96 crossing words)    128 + 4              130
16 iterations of forward, residual and update         16 x 233 = 3,728     16 x 226 = 3,616
Output pass (96 crossings and the done beat)          97 + 4               100
Total, against 4,100                                  3,961                3,846
====================================================  ===================  ===================

The lane spends 96 + 1 + 32 + 1 + 96 cycles on an iteration of a full slice,
with one idle cycle after the forward pass and one after the residual pass. The
pass after an update starts at once for N of 8 or more and waits 8 - N cycles
for smaller slices. The testbench measures 3,853 cycles from the last input
word of a full slice to its trailer, and a mean of 963 cycles between retired
slices with four lanes busy, so one lane's share is 3,852 cycles against 4,100.

The order queue holds 32 slices, so a stream of one full slice and four empty
ones (129 + 4 x 33 = 261 input cycles a group) keeps four lanes and a waiting
slot busy: 5 full slices with their 20 empty ones take 25 entries.

7 Memories
==========

The six macros are the ASAP7 platform's abstracts. Their Liberty is typical
only, at 0.7 V, so every SRAM timing figure is an estimate and carries a 10%
derate. The project writes its own behavioural model of each, with the LEF's
pins.

==========================  =======================  ==============  ====================================  ==================
Instance                    Macro                    Size (um)       Ports                                 Power for IR drop
==========================  =======================  ==============  ====================================  ==================
Staging A and B             ``fakeram_256x64``       16.72 x 42.00   one read or write a cycle             2.5 mW each
Lane SRAM, one a lane       ``fakeregfile_128x64``   8.36 x 33.60    one read and one write a cycle        1.5 mW each
==========================  =======================  ==============  ====================================  ==================

Every macro pin lies on M4 along the macro's left edge, so a macro is placed R0
or MY with its pin edge facing the logic that uses it. Each SRAM clock pin sits
behind its own clock gate, enabled by that port's access, because the Liberty
charges about 2.9 mW for each clock pin toggling at 1.0625 GHz.

8 Floorplan
===========

The outline is 5:1, with the long edges against the cell builder (south) and
the clustering block (north). Rows run along the long edge. The die is sized
from the first synthesis at 52% starting utilization. The cells with their scan
flops take 7,624 um2, the six macros 2,528 um2, and the taps about 80 um2, so the
core needs about 19,700 um2. Split 5:1, with the height rounded to a multiple of
2.16 um (eight rows, which keeps the pins of the north-flush lane SRAMs on the
M4 track grid), this gives a die of 314.928 x 62.640 um.

The starting utilization is measured at the start of placement, after the scan
swap. It is the area of every placed instance (the cells with their scan flops,
the spare cells, the taps and the macros) over the core, which is the whole
die. Release 1.3 starts at 52.2%, of which the spare groups of section 8.1,
placed after the die is sized, take 0.3%. The floorplan check and the own
utilization check report this measure.

The columns are sized by unit area. They are listed below from west to east.

=================================  ==============
Column                             x range (um)
=================================  ==============
Register file                      0 to 6.5
Lane 0                             6.5 to 63.1
Lane 1                             63.1 to 119.7
Ingest, packer and staging SRAMs   119.7 to 201.7
Lane 2                             201.7 to 258.3
Lane 3                             258.3 to 314.9
=================================  ==============


::

   north: m_axis_* (centre)
   +------+----------+----------+-----------------------+----------+----------+
   | regs | lane 0   | lane 1   |    output packer      | lane 2   | lane 3   |
   | AXIL | [L0 RAM] | [L1 RAM] | [STG A] ingest [STG B]| [L2 RAM] | [L3 RAM] | scan
   +------+----------+----------+-----------------------+----------+----------+
   west: s_axil_*, rst_n, reg_clk_phase     south: s_axis_*, clk (centre)     east: scan_*

The staging SRAMs sit flush with the south edge either side of the slice-input
pin field, facing the ingest logic between them. The packer sits above the
ingest at the centre of the north edge. Lanes 0 and 1 lie west of the centre
and lanes 2 and 3 east, each lane SRAM flush with the die edge inside its lane's
column and facing that lane's logic. Staging reads reach the far lanes through
a dispatch bus with one pipeline register at each lane pair, and lane results
return the same way. Configuration leaves the west edge through two pipeline
registers, loaded only when a register is written.

8.1 Spare cells
---------------

The eight copies of the block share one mask set, so a logic fix after the
base layers must be made in metal from cells already placed. The floorplan
therefore holds 42 spare groups. Each holds a scan flop of the design's own
kind (``SDFHx1``), two inverters, two NAND2, two NOR2, an AND2, an AOI21, an
OAI22, an XOR2, a BUFx4 and its TIEHI and TIELO cells, 14 cells in two rows,
2.9 by 0.54 um. The inputs of the NAND and AND gates are tied high and all
others low through the group's own tie cells, and every output is open.

The groups are placed and fixed before global placement, after the taps and
the pins, on a staggered grid of three lines that the floorplan script finds
from the rows, the macro keep-outs and the unit columns, with a group added
wherever the grid leaves a spot out of reach. Every logic cell of the lanes,
the ingest, the packer and the register file lies within 25 um (Manhattan,
centre to centre) of a spare of each kind. Each spare flop is clocked from a
gated branch of the unit whose column holds its group, one that is closed in
the idle window: a lane's configuration gate, the slice header gate in the
centre column, the configuration register gate in the register file's column.
The spares are on no scan chain, repair neither uses nor resizes them, and
they take 0.5% to 2% of the standard-cell area, counted in it. The spare map
of the hand-off set gives each group's place and cells. A spare stays tied
and open until a fix in metal uses it, and section 8.3 gives the spares that
ECO 1 uses.

8.2 Fill
--------

Every gap in the rows is filled, decap cells of the kit first, largest first,
wherever they fit, then fillers, in both flavours. Decaps are counted apart
from the standard-cell area and power; the kit's Liberty has no decap model,
so their leakage is not in any power figure.

8.3 ECO 1
---------

ECO 1 is the first change of function after release 1.3, and it gives release
1.4. It changes three register behaviours, which the interface datasheet
gives with the version that has each (sections 5.1, 5.2 and 5.4): the value
stored by an ``ITERATIONS`` write of 0, the clear of ``STATUS.malformed`` by
``CONTROL.clear``, and the ``ID`` version. The ports, pins, constraints and
every other function are those of release 1.3.

Release 1.3's RTL, constraints and flow scripts stay as committed. The change
is kept as three patches in ``eco/eco1``, applied by make in name order to a
copy of the sources: the register file, then the model with its case
generator and model tests, then the testbench with its cases and the design
file of the copy. The grade and the derivative are built from the same copy.

Up to commit 9f65bfc release 1.4 was release 1.3's final database with the
change made in metal on five spare gates, by the stage scripts in
``eco/eco1`` (the record of ECO 1 in ``runs/`` gives the stages, the spares
and the masks). The ingest fix of release 1.7 changes logic that spare gates
cannot carry, so release 1.4 is now laid out from the copy's RTL by the
release's flow scripts in ``build/eco1`` (``make eco1-TARGET``), with the
settings ``flow/settings_eco1.tcl``. These copy release 1.3's die, macro
places, signal pins and supply straps from release 1.3's final DEF, as the
grade's do. The placement, the lower grid and the clock tree are release
1.4's own. Its sign-off configuration has the locked limits of release 1.3,
takes the design, testbench and cases from the copy, and its frozen table
holds pins, pin order, outline, ports and the M8, V8 and M9 straps to release
1.3's final layout. The metal change's scripts stay in the tree, and make no
longer runs them.

The closing layout of release 1.4 is flow run E5 (section 15).

8.4 1,200 MHz grade
-------------------

The 1,200 MHz grade (release 1.5) is the function of release 1.4 in a
full-layer layout of its own, closed at 833 ps inside release 1.3's outline
and behind its pins. It takes the place of release 1.4 at the chip top without
any change to the top's floorplan. Its RTL is release 1.4's: release 1.3's
RTL with the ECO 1 register-file patch, as make writes it into the copy in
``build/eco1/src``. ``ID`` therefore reads 0x4743_0204, as in release 1.4,
and the grade runs release 1.4's testbench.

The period is set in one place, ``core_period`` in ``flow/settings_1200.tcl``
(833 ps). That file sources the release's settings and changes only what
differs. Make writes the grade's functional constraints and design file from
release 1.3's constraints and the copy's design file with
``scripts/grade_files.py``, which sets the ``core_clk`` period and scales the
budgets that are a share of the period. Release 1.3's constraints keep 941 ps.
The register clock is the same divide-by-two, and scan shift stays at 100 MHz.
Uncertainty and derate are those of section 11. The clocks and port budgets of
the grade are given below against release 1.4's.

=====================================  ======================  ======================
Item                                   Release 1.4             1,200 MHz grade
=====================================  ======================  ======================
``core_clk`` in ``func``               941 ps                  833 ps
``reg_clk``                            1,882 ps                1,666 ps
``core_clk`` in ``shift``              10 ns                   10 ns
``s_axis_*``                           360 ps                  360 ps
``m_axis_*``                           330 ps                  330 ps
``s_axil_*``, to ``reg_clk``           850 ps                  850 ps
``rst_n``, ``scan_*``,                 470.5 ps                416.5 ps
``reg_clk_phase`` (``func``)
=====================================  ======================  ======================

The stream and register budgets are absolute times that the neighbours set, so
they do not change with the period. The reset, phase and scan ports keep half
the period, as in section 11.

The grade keeps release 1.3's outline (314.928 x 62.640 um), macro places,
signal pins, pin order, port list and M8 and M9 supply straps. The grade's
settings name release 1.3's final DEF in ``frozen_floorplan``, and the
floorplan script then copies the die, the six macro places and the 252 signal
pins, shape for shape, instead of deriving them from the netlist. The unit
columns follow the macro edges, and no macro was moved. The placement, the
grid on M1 to M7 and the clock tree are the grade's own, and signals are routed
on M2 to M7. The spare groups and the decap fill are placed by the rules of
sections 8.1 and 8.2, and the 42 groups (588 cells, 63.07 um2) stand at
release 1.3's places, so the grade can take a fix in metal as release 1.3
did. They make up 0.76% of the grade's standard-cell area, and every logic
cell lies within 23.06 um of a spare of each kind. The abstract of the grade
is byte for byte that of release 1.3.

The outline is frozen, so the starting utilization is whatever the grade's
synthesis gives at it. The floorplan check measures 52.4% (52.0% for release
1.3's function by the same check) and holds it to at most 55%.

The sign-off configuration of the grade has its own limits, equal to release
1.3's except for the two periods and the SRAM power of the drop analysis. That
power is scaled by 1,200/1,062.5 and rounded up, to 1.70 mW for each
``fakeregfile_128x64`` and 2.85 mW for each ``fakeram_256x64``. Its frozen
table holds the pins, pin order, outline, ports and the layers M8, M9 and V8
to release 1.3's final DEF.

In shift mode every scan flop is a port register, so every flop of the block,
not only those behind the functional ports, must arrive within 30 ps of the
mean (section 9.1). The grade's settings therefore set ``early_leaf_limit`` to
30 ps. After the tree is built, a leaf net whose registers all arrive more
than that before the mean, on the tree stage's estimate at SS, gets a buffer
in front of its registers. The buffer is ``early_leaf_buffer``, a BUFx4, the
tree's own leaf buffer. In the grade this pads the two leaves of the
configuration stage (``u_configuration_stage``, 42 flops). Release 1.3 leaves
the limit empty.

The pads were added after the grade's first layout (flow run G1). Its whole
sign-off passed, yet in shift mode a flop of the configuration stage arrived
31.6 ps before the mean at SS. Sign-off holds shift mode to a bar of its own
(0.5 ns), and the flow's port-skew report counts the registers of the
functional ports alone, so neither failed on it. A limit of 25 ps padded 14
leaves, 12 of them in the output packer, and took the flow's setup at SS down
to +13.6 ps, so the limit is 30 ps. The first pads were BUFx2 (run G2). A
BUFx2 drives the 21 registers of a leaf too slowly, and sign-off's clocks
check failed G2 on a clock slew of 62.5 ps at TT against its 60 ps. The
grade's layouts since have BUFx4 pads.

.. image:: img/g1200_routed.png
   :width: 100%
   :alt: Routed layout of the 1,200 MHz grade, flow run G7

The closing layout of the grade (flow run G7) is compared below with that of
release 1.3's function (run 14). Timing, offsets and drop are those of each layout's whole sign-off,
with the grade's flow timing on its own extraction beside them. Power is that
of the own check at TT over the testbench windows, at 833 ps for the grade.
Cells at synthesis are counted as sign-off counts them.

======================================  =========================  ===================================
Item                                    Release 1.3's function     1,200 MHz grade
======================================  =========================  ===================================
Cells at synthesis                      35,591 at 941 ps           36,507 at 833 ps
Placed cells, fill and taps excluded    40,898                     42,069
Hold cells among them                   752, 100 on SRAM inputs    847, 160 on SRAM inputs
Standard-cell area                      8,188.1 um2                8,278.9 um2 (limit 9,070 um2)
Starting utilization (floorplan check)  52.0%                      52.4% (limit 55%)
Final utilization                       54.7%                      55.2%
Setup at SS                             +34.5 ps                   +28.1 ps flow, +31.5 ps sign-off
Hold, worst of SS and FF                +10.7 ps                   +11.3 ps flow, +11.1 ps sign-off (FF)
Port-register offset, worst             25.9 ps (shift, SS)        16.5 ps (shift, SS), limit 30 ps
Static drop, worst rail                 1.56%                      1.76% (limit 3%)
Full-load standard-cell power           15.050 mW                  17.069 mW (limit 18.5 mW)
Idle and one-lane power over full load  5.7% and 27.9%             5.8% and 28.3%
SLVT cells                              0%                         0%
Gated flops                             99.5% of 14,476            99.5% of 14,476
======================================  =========================  ===================================

No setup endpoint failed at any stage of the flow. Sign-off's worst setup
path runs from ``s_axis_tvalid`` to the clock gate of the ingest's write
register for staging SRAM 1 (+31.5 ps), and its worst hold path lies in lane
2's update datapath at FF (+11.1 ps). Full-load power is 0.4% above release
1.3's function's 15.050 mW scaled by the clock (17.00 mW), and leakage at
idle is 18.4 uW. The static drop of 1.76% is that of VSS (12.3 mV)
at the workload's power of 47.1 mW, with the SRAM power of the grade's
limits, and is an estimate. The grade meets the SRAMs' 50 ps hold time on 160
SRAM inputs with hold cells, and release 1.3's function on 100. The hold time
applies at every corner, since the SRAM views are typical only. The cycle
counts of section 6 are unchanged, and the interface datasheet gives the rates
in slices per second (section 8).

The registers on port paths arrive within 8.5 ps of the mean clock arrival in
functional mode at every corner. In shift mode every scan flop is a port
register, and the farthest arrives 16.5 ps from the mean at SS, within the 30
ps of section 9.1. Sign-off's own bar in shift mode is 0.5 ns, so the 30 ps is
read from its figure.

The grade runs the same flow scripts in ``build/g1200`` (``make g1200-TARGET``
for any flow target), and ``make signoff`` runs its whole sign-off and own
checks after those of release 1.3 and release 1.4. The whole sign-off of run G7 ended
``SIGNOFF OPEN`` with 29 checks passed, open only on the mutant check's proof
limit (section 12), and its own checks passed.

8.5 Three-lane derivative
-------------------------

The three-lane derivative (release 1.6) is the function of release 1.4 with
``LANES`` at 3, in a full-layer layout of its own in a smaller strip, for a
readout ASIC that needs a lower slice rate. Its RTL is release 1.4's with a
patch of its own (``derivative/3lane/01_lanes.patch``), which make applies to a
copy of the ECO copy in ``build/3lane/src``: the top's ``LANES`` default is 3,
and the lane order queue of the output packer reads a defined entry where its
pointer has a value that it never takes (the queue is ``LANES`` deep, and 3 is
not a power of two). ``ID`` reads 0x4743_0203. The clocks, modes, port
budgets, uncertainty and derate are release 1.3's: 941 ps, the register clock
at 1,882 ps and scan shift at 100 MHz. Releases 1.3, 1.4 and 1.5 stay as they
are, and their final DEF and netlist rebuild byte for byte with the flow
scripts as changed for the derivative.

The first synthesis of the derivative at 941 ps is compared by unit with
release 1.4's below, in cells as sign-off's synthesis counts them.

================================  ==============  ==============
Unit                              Release 1.4     Derivative
================================  ==============  ==============
Lanes, each                       7,229           7,274 to 7,308
Lane-pair stages                  236             234
Output packer                     3,124           3,152
Slice ingest                      1,257           1,252
Register file                     1,226           1,204
Top logic, configuration, reset   1,032           921
Block level                       6,875           6,763
Total                             35,791          28,650
Flops                             14,492          11,538
================================  ==============  ==============

A lane keeps its size, and the block level shrinks by 1.6%: the lane order
queue, the dispatch and the busy bits lose a lane each. The derivative is
80.0% of release 1.4 in cells and 79.6% in flops.

**Outline.** The die is derived as in section 8, from the derivative's first
synthesis at 52% starting utilization. The cells with their scan flops take
6,062.3 um2 and the five macros 2,247.2 um2 (three lane SRAMs of 280.9 um2 and
two staging SRAMs of 702.2 um2), with about 70 um2 of taps, so the core needs
about 16,100 um2. Split 5:1 the height would be 56.8 um. Rounded to a whole
multiple of 2.16 um (eight rows), it is 56.160 um, and the width that the area
needs, rounded up to 0.432 um, is 287.712 um. The die is 287.712 x 56.160 um
(5.12:1, the multiple of eight rows nearest to 5:1), 16,157.9 um2, which is
81.9% of the four-lane die (19,727.1 um2) and within the 17,000 um2 of the
derivative's limits. Once counted, the outline was fixed in the derivative's
settings (``die_width`` and ``die_height`` in ``flow/settings_3lane.tcl``), so
that a later synthesis moves neither the outline nor the pins. The final
synthesis (after the order-queue fix) starts at 52.3% by the measure of
section 8.

**Columns.** With three lanes the dispatch has one full lane pair (lanes 0 and
1, which share one dispatch register and one reset stage) and one single lane
(lane 2). The ingest, packer and staging SRAMs can no longer sit at the die's
centre with equal lane columns on each side. The settings name the lanes west
of the centre column (``west_lanes``), and the floorplan script sizes the
columns by unit area, as in section 8. Two arrangements were placed and routed
globally, each with its trial global route at a quarter of the tracks held
back, on the final synthesis (flow runs D2 and D3 of the run records):

=====================================  ======================  ======================
Figure at placement                    A: lane 0 west,         B: lanes 0 and 1 west,
                                       lanes 1 and 2 east      lane 2 east
=====================================  ======================  ======================
Wire length, placement (HPWL)          198,270 um              189,190 um
Wire length, trial global route        323,481 um              313,759 um
Overflow, trial global route           0                       0
Tightest area                          92% of capacity         93% of capacity
Worst setup slack, placement           +50.6 ps                +95.8 ps
Worst setup slack, trial route         +48.8 ps                +95.2 ps
=====================================  ======================  ======================

Arrangement B keeps lane pair 0 together, so its dispatch register and reset
stage sit between its two lanes, and it needs 4.6% less wire. A's worst path
is inside lane 2's update datapath; the slack at placement moves by about
25 ps between netlists (on the first synthesis, A gave +78.6 ps and B
+76.8 ps), so the choice rests on the wire length, which was lower for B on
both netlists, and on the pair. The derivative uses B. Its columns are listed
below from west to east.

=================================  ==================
Column                             x range (um)
=================================  ==================
Register file                      0 to 6.912
Lane 0                             6.912 to 69.984
Lane 1                             69.984 to 133.488
Ingest, packer and staging SRAMs   133.488 to 224.208
Lane 2                             224.208 to 287.712
=================================  ==================

::

   north: m_axis_* (158.9 to 198.9 um)
   +------+----------+----------+-----------------------+----------+
   | regs | lane 0   | lane 1   |    output packer      |   lane 2 |
   | AXIL |[L0 RAM]  |[L1 RAM]  | [STG 0] ingest [STG 1]|  [L2 RAM]| scan
   +------+----------+----------+-----------------------+----------+
   west: s_axil_*, rst_n, reg_clk_phase   south: s_axis_*, clk (158.9 to 198.9 um)   east: scan_*

The lane SRAMs sit flush with the north edge on the west side of their
column for the west lanes (lanes 0 and 1, at x = 6.912 and 69.984 um, pins
facing east into the lane) and on the east side for lane 2 (x = 279.342 um,
pins facing west). The staging SRAMs sit flush with the south edge at the
flanks of the centre column (x = 133.488 and 207.468 um), pins facing the
ingest logic between them. The slice stream enters on the south edge and the
result stream leaves on the north edge, both in the field between the
staging SRAMs' pin bands (158.9 to 198.9 um), so that the ingest and packer
sit between their pins and the staging SRAMs; ``clk`` enters at 170.4 um on
the south edge. The AXI4-Lite ports, ``rst_n`` and ``reg_clk_phase`` are on
the west edge beside the register file, and the scan ports on the east edge.
The floorplan check holds the lane SRAMs of ``west_lanes`` west of the
western staging SRAM, the others east of the eastern one, each facing its
lane, and the north pins between the SRAMs of the last west lane and the
first east lane. It also holds the start to 52% within 1.5%, the outline to
5:1 and to the settings' die, and the pins to the derivative's committed
abstract.

**Power grid.** The grid is that of section 9.2, derived again for the new
outline: the M8 straps run along the strip at a pitch of 21.6 um, three VDD
and three VSS pairs over the 56.160 um height (VSS at 4.0, 25.6 and 47.2 um),
and the M9 straps cross it at the same pitch, 13 VDD and 14 VSS over the
287.712 um width, which are the block's supply pins. Each of the five SRAMs
gets the dense macro grid of section 9.2. The static drop, with 1.5 mW for
each lane SRAM and 2.5 mW for each staging SRAM, is 1.60% (11.20 mV) on VDD and 1.17% (8.17 mV) on VSS, within 3%.

**Spares and fill.** Spare groups and decap fill follow the rules of sections
8.1 and 8.2, so the derivative can take a metal-only ECO as release 1.3 did.
The 40 groups (560 cells) make up 0.92% of the standard-cell area, and every
logic cell lies within 22.14 um of a spare of each kind.

.. image:: img/3lane_routed.png
   :width: 100%
   :alt: Routed layout of the three-lane derivative, flow run D7

**Closing layout.** The derivative's closing layout (flow run D7) is compared
below with that of release 1.3's function (run 14). Timing, offsets and drop are those of the
derivative's whole sign-off; power is that of the own check at TT at 941 ps
over the testbench's windows.

======================================  =========================  =====================================
Item                                    Release 1.3's function     Three-lane derivative
======================================  =========================  =====================================
Cells at synthesis                      35,591                     28,274 at 941 ps
Placed cells, fill and taps excluded    40,898                     32,752
Hold cells among them                   752, 100 on SRAM inputs    547, none on SRAM inputs
Standard-cell area                      8,188.1 um2                6,506.5 um2 (limit 6,760 um2)
Die                                     19,727.1 um2               16,157.9 um2 (limit 17,000 um2)
Starting utilization                    52.0%                      52.0% (52% within 1.5%)
Final utilization                       54.7%                      54.6%
Setup at SS                             +34.5 ps                   +24.3 ps flow, +27.1 ps sign-off
Hold, worst of SS and FF                +10.7 ps                   +11.3 ps flow, +10.9 ps sign-off (FF)
Port-register offset, worst             25.9 ps (shift, SS)        28.8 ps (shift, SS), 14.2 ps functional, limit 30 ps
Static drop, worst rail                 1.56%                      1.60% (limit 3%)
Full-load standard-cell power           15.050 mW                  11.191 mW (limit 11.92 mW)
Idle and one-lane power over full load  5.7% and 27.9%             7.6% and 37.2% (one lane of three)
SLVT cells                              0%                         0%
Gated flops                             99.5% of 14,476            99.4% of 11,520
======================================  =========================  =====================================

No setup endpoint failed at any stage of the flow. Sign-off's worst setup
path runs from ``scan_in[1]`` to an accumulator entry of lane 0 (+27.1 ps),
and its worst hold path lies in lane 2's accumulator selects at FF (+10.9
ps). The shorter strip takes 19% of the wire out (251,614 um against 310,046
um in release 1.3's function). Cells at synthesis are counted as sign-off
counts them.

In shift mode every scan flop is a port register. The farthest arrives
28.8 ps from the mean at SS, within 30 ps, and in functional mode the port
registers arrive within 14.2 ps of the mean at every corner. The derivative
sets no ``early_leaf_limit``. The mean arrival of ``core_clk`` with the BUFx4
driver on ``clk`` is 406.4 ps at SS and 212.0 ps at FF (integration notes,
section 13). The SRAMs meet their 50 ps hold time without hold cells.

**Throughput.** A lane takes the same cycles from a full slice's last input
word to its trailer as in release 1.4, 3,853 in the testbench and at most
3,854, within the 4,100 of section 6. With three lanes busy a slice retires
every 1,284 cycles on average, and 1,284 x 3 = 3,852 cycles, within 4,100. At
1,062.5 MHz that is at least 275,700 full slices per second in one lane and
827,500 with three lanes, three quarters of release 1.4's 1.103 million.

**Power.** Full-load standard-cell power is 11.191 mW, 74.4% of release 1.3's
function's 15.050 mW and within the 11.92 mW of the derivative's targets. The
testbench's full-load window ends at the 17th trailer, while every lane is
busy: the lane gates are open for at least 99% of it (3.00 busy lanes by the
gates). With three lanes the one-lane share is about I + (1 - I)/3 for an idle
share I (section 9.3), which is within 40% for I within 10%. Idle is 7.6% and
one lane 37.2%; in proportion to three busy lanes the one-lane share would be
38.4%. The breakdown at TT is given below in mW.

====================================  ======  ========  =========
Part                                  Idle    One lane  Full load
====================================  ======  ========  =========
Lanes, each busy one                  0.000   2.166     2.25 to 2.26
Root clock tree (``clk``)             0.446   0.446     0.446
Lane gated clock trees, each busy     0.001   0.941     0.97 to 1.12
Other gated clock trees               0.057   0.065     0.081
Slice ingest                          0.199   0.208     0.121
Lane-pair stages, packer, registers,  0.079   0.091     0.115
reset, divider and top logic
Repair, hold and port buffers         0.055   0.232     0.513
Leakage                               0.012   0.012     0.011
Standard cells                        0.849   4.162     11.191
SRAMs (estimate)                      0.644   4.665     13.069
====================================  ======  ========  =========

The idle floor is the free-running root tree (0.446 mW, 53% of idle), the
slice ingest and the ungated flops (valid bits, reset stages, the clock
divider and handshakes, 71 of 11,520 flops). The testbench drives random
words on ``s_axis_tdata`` while ``s_axis_tvalid`` is low, and the port decode
and the data inputs of the header and write registers follow them, so the
ingest takes 0.199 mW at idle. Leakage is 11 to 12 uW.

The derivative runs the same flow scripts in ``build/3lane`` (``make
3lane-TARGET`` for any flow target), and ``make signoff`` runs its whole
sign-off and own checks after the grade's.

9 Clock tree, power grid and power
==================================

9.1 Clock tree
--------------

The clock enters at the south centre. The tree has a trunk along the strip with
one lane gate at each lane's centre. Trunk nets use a double-width,
double-spacing rule on M5 and M6. The tree is built of RVT BUFx4 and BUFx8
with BUFx12f roots. Each SRAM's port gates are hung up to two levels higher in
their branch than the tree builder puts them, on nets that a BUFx8 or larger
drives, so that the SRAM is clocked ahead of the flops that drive its inputs
and meets its 50 ps hold time without buffers. Registers on port paths must
arrive within 30 ps of the mean clock arrival at every corner, although most
flops sit two gates deep, so the tree balances gated and ungated branches and
the flow reports port-register skew after the tree. Hold repair may use the
kit's delay cells (HB1 to HB4). After the tree is built, a BUFx4 of the
free-running tree whose one load is another tree buffer within 5 um is a
delay pad and is made a BUFx2, save where a register on a port path lies
behind it, directly or behind clock gates.

9.2 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps, with the block's VDD and VSS pins on M9. Signals route on M1 to M7
only. Each SRAM gets a macro grid with dense M5 and M6 straps. Static IR drop
on each rail stays within 3% at the workload's power, counted as the Liberty
power with 1.5 mW added for each ``fakeregfile_128x64`` and 2.5 mW for each
``fakeram_256x64``.

9.3 Power and threshold voltage
-------------------------------

RVT is the default flavour for flops, clock buffers and logic. LVT is used
where timing needs it, and SLVT only on logic where LVT cannot close, never on
the accumulator entry flops, and on at most 35% of cells.

Standard-cell power at the typical corner must stay within 15% of full load at
idle (clock running, no slice) and within 40% with one lane of four busy. The
one-lane ratio is about I + (1 - I)/4 for an idle ratio I, so four lanes need I
within 20% and three would need it within 10%. The idle budget below is an
estimate against a full load of about 5 mW.

=============================================================  =================
Idle contribution                                              Budget (est.)
=============================================================  =================
Clock trunk and lane-gate inputs                               0.25 mW
Ungated flops (valid bits, reset stages, divider, handshakes)  0.10 mW
Register clock and its gate                                    0.05 mW
Leakage, RVT and LVT                                           0.20 mW
Leakage, SLVT                                                  0.10 mW
Total, against 0.75 mW (15%)                                   0.70 mW
=============================================================  =================

Lane-level gates, per-entry accumulator gates, pipeline gates and register
gates by write strobe put at least 90% of flops behind clock gates. A pipeline
stage that can be back-pressured is gated by its load condition (valid in and
ready), and no valid flop sits behind its own stage gate.

10 Test
=======

Scan uses eight chains of mux-D flops, swapped in after the floorplan and
stitched after the first global placement. Each clock gate's flops are linked
in one run, nearest first, and the gates are visited by place, so that a link
joins flops of two gates only where one gate's run ends. A link across two
gates has an uncommon clock path that hold repair must pad. The ASAP7 scan flop has
only an inverted output, so the chains invert. Every clock gate's test enable
is ``scan_en``, which gets its own buffer tree. Chains differ in length by at
most one flop. The spare flops (``spare_*``) are left out of the stitch: every
other scan flop is on a chain and every spare flop on none, which the
floorplan check and the own scan check both show.

11 Constraints
==============

The constraints are written by clock and interface, one file for each mode, in
ps. Port budgets count from the mean clock arrival at the registers. Every
clock has 28 ps setup and 8 ps hold uncertainty, and every cell and net 5%
derate early and late (10% on the SRAMs, whose views are typical only). The
port budgets are given below.

==============================  =====  =================  ==================  ====================  ======
Ports                           Mode   Input delay (max)  Output delay (max)  Driver                Load
==============================  =====  =================  ==================  ====================  ======
``s_axis_*``                    func   360 ps             360 ps              BUFx4_ASAP7_75t_R     5 fF
``m_axis_*``                    func   330 ps             330 ps              BUFx4_ASAP7_75t_R     5 fF
``s_axil_*``, to ``reg_clk``    func   850 ps             850 ps              BUFx4_ASAP7_75t_R     10 fF
all others                      func   50%                50%                 BUFx4_ASAP7_75t_R     10 fF
all                             shift  30%                30%                 BUFx4_ASAP7_75t_R     10 fF
==============================  =====  =================  ==================  ====================  ======

Every minimum delay is 0. Timing is signed off at SS (0.63 V, 100 C) for setup
and at SS and FF for hold. The block is flat, so the sign-off timing is its
flat timing. The 50% budgets follow the period (470.5 ps at 941 ps), and
those of the 1,200 MHz grade are given in section 8.4.

12 Verification
===============

The bit-exact Python reference model of the repository comes first. It
generates the slice vectors that the self-checking SystemVerilog testbench
reads. The testbench is written from the interface datasheet and this
specification, not from the RTL, and each run ends with a verdict line. Its
runs are listed below.

=============  ================================================================================
Run            Purpose
=============  ================================================================================
workload       All lanes busy with full slices at 16 iterations. Prints ``FIGURE slice_cycles``,
               ``FIGURE slice_interval_cycles`` and ``FIGURE lanes``, and gives the activity for power
mixed          One full slice and four empty ones, repeated, at full throughput
random         Random slices, mostly empty, some with N = 1 and 2, with stream gaps and back-pressure
config         Iterations, shift and constant extremes, threshold written during an output pass,
               register access rules
malformed      Slices too long, too short or over-counted, with counters and the sticky bit
reset          Resets in mid-traffic and at the minimum length, an access in the first cycle after
               each reset, and resets in each cycle of a register transfer
hazard         Accumulator hazards, saturation, and N = 1 and 2 at 16 iterations
idle           Clock running with no slice
onelane        One lane busy, the others idle
counters       65,539 one-word malformed slices, so that MALFORMED carries into its upper half,
               then 65,538 empty slices at one word per cycle, so that ACCEPTED and RETIRED carry
               into theirs (2,228,800 cycles, the longest run by far)
stall          Result stream held: STATUS.pending with trailers waiting, and slices whose last words
               meet a lane load of their staging SRAM, with an empty slice right behind them and a
               clear and a write of 1 to clear after them
=============  ================================================================================

The sign-off limits hold ``bench_slice_cycles`` and
``bench_slice_interval_cycles * bench_lanes`` to at most 4,100.

Release 1.4 runs a copy of the testbench that the ECO 1 patch changes, whose
``config``, ``malformed``, ``counters`` and ``stall`` runs check the behaviour
of version 0x02 (testbench notes, section 8). Two make targets show that each release's testbench fails on the other
release's RTL.

The mutant check of the sign-off command needs 26 of 30 mutants of its main
draw caught. Four survivors change no port in any run, and the testbench notes
give the reason for each. Mutant 23, a stuck bit of the update datapath's
lower-limit compare, changes no output; the check counts it as proved only
where its proof ends within 20 CPU seconds, and the draw otherwise ends at 25
of 30. An own equivalence proof of that mutant on the module, with a failing
case on a bit that does change the compare, runs in ``make test`` in its place.
ECO 1 leaves the update datapath as it is, so the pending row of the proof
limit covers the sign-off configurations of release 1.3 and of ECO 1, and the
own proof stands in for both. The 1,200 MHz grade has the RTL of ECO 1, so
mutant 23 stays in its draw too, and the same row and proof cover it. The grade
runs the copy's testbench.

13 Flow
=======

The flow is the project's own Tcl, one script for each stage, each saving a
checkpoint: synthesis, floorplan (outline, macros, pins, taps, spare cells),
grid, scan swap, placement with scan stitching, clock tree, routing, ECO, and
finishing (decap and filler fill, GDS, views, spare map). Release 1.4 and the
1,200 MHz grade run the same stages in folders of their own, with their own
settings, and the grade with its own constraints (sections 8.3 and 8.4). Make
drives the flow and Python does the analysis. The tools that run each step,
with their versions, are listed in the tool notes of the repository.

14 RTL freeze
=============

The RTL was frozen at commit ffa8644. The first whole sign-off of the routed
block (run 4 of the flow records) found no fault whose cause lies in the RTL,
so the freeze followed it. The frozen outline and size are given below. In
release 1.7 two faults against the interface datasheet changed ``rtl/``, in
the slice ingest and the output packer (section 6 and the flow record of runs
10 to 14), and every configuration was laid out again in its outline.

==========================================  =================================
Item                                        Value
==========================================  =================================
Lane count (``LANES``)                      4
Die and core                                314.928 x 62.640 um (5.03:1)
Die area                                    19,727 um2
Starting utilization                        52.2% in release 1.3 (planned 52%)
Cells at synthesis                          35,809
Cells at placement, taps excluded           38,244
==========================================  =================================

From here on, an RTL change needs a reason from a report, a review or a
failing test, and that reason is recorded in the flow records. A change of
function after release 1.3 leaves ``rtl/`` as it is and is kept as a patch
applied to a copy (section 8.3); a fault in logic that every configuration
shares is mended in ``rtl/``.

15 Closing layouts
==================

The closing layouts are those of release 1.7, from the RTL with the ingest
decoding at the port (section 6) and the flow scripts of commit b3f2ed4:
flow run 14 for release 1.3's function, E5 for release 1.4's, G7 for the
1,200 MHz grade and D7 for the three-lane derivative. Each keeps its
configuration's outline, pins and supply straps; release 1.4 and the grade
copy release 1.3's die, macros, pins and straps from run 14. The spare
groups of section 8.1 and the decap fill of section 8.2 are in each, and the
root tree's delay pads are BUFx2 (section 9.1). The mutant check's proof
limit stays pending against the sign-off command (section 12), and a whole
sign-off whose machine cannot prove mutant 23 within it ends ``SIGNOFF
OPEN``. The whole sign-off takes about an hour, most of it the gate-level
simulation of the ``counters`` run, and ``make signoff`` runs it for each of
the four. The size of each closing layout is given below.

=========================================  ==============  ==============  ==============  ==============
Item                                       Run 14          E5              G7              D7
=========================================  ==============  ==============  ==============  ==============
Cells at synthesis                         35,591          35,571          36,507          28,274
Placed cells, fill and taps excluded       40,898          40,546          42,069          32,752
Spare cells among them                     588             588             588             560
Hold cells among them                      752             429             847             547
Of those, on SRAM inputs                   100             176             160             0
Cell area, spares included (um2)           8,188.1         8,165.1         8,278.9         6,506.5
Macro area (um2)                           2,528.1         2,528.1         2,528.1         2,247.2
Decap cells                                35,747          35,880          35,669          29,287
Decap area (um2)                           7,961.6         7,990.0         7,857.2         6,530.3
Final utilization                          54.7%           54.6%           55.2%           54.6%
=========================================  ==============  ==============  ==============  ==============
