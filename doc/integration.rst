.. ============================================================================
.. integration.rst : notes for the chip top
.. ============================================================================

==========================
Griselinia-CS integration
==========================

1 Outline and pins
==================

The block is a flat hard macro of 314.928 x 62.640 um. It sits in the strip
between the cell builder and the clustering block, with its long edges
against them. Eight instances are placed, one for each anode-plane face, and
each may be mirrored about its vertical axis if the strip runs the other way.
Every signal pin is 0.024 x 0.084 um. The pins lie on the edges below.

=======  ====  =====  ============================================  ========================
Edge     Pins  Layer  Ports                                         Span
=======  ====  =====  ============================================  ========================
South    68    M5     ``s_axis_*``, ``clk``                         x 142.464 to 176.256 um
North    67    M5     ``m_axis_*``                                  x 142.464 to 171.456 um
West     100   M4     ``s_axil_*``, ``rst_n``, ``reg_clk_phase``    y 0.768 to 61.824 um
East     17    M4     ``scan_en``, ``scan_in[*]``, ``scan_out[*]``  y 0.768 to 28.896 um
=======  ====  =====  ============================================  ========================

The block uses M1 to M7 for signals and blocks them over its whole outline.
The top may route over the block on M8 and M9, between the block's supply
straps, which are all 1.6 um wide and are given below.

=====  ====================  ===================================================
Layer  Direction             Straps
=====  ====================  ===================================================
M9     vertical, 21.6 um     15 VDD (first at x 5.8 um), 15 VSS (first at x 3.2 um)
M8     horizontal            VDD at y 5.8, 27.4 and 49.0 um; VSS at y 3.2, 24.8
                             and 46.4 um (lower edges), across the whole width
=====  ====================  ===================================================

2 Clock
=======

The top supplies one clock, ``clk``, at 941 ps (833 ps for the 1,200 MHz
grade, section 12). The block derives its
register clock ``reg_clk`` internally, so the top provides no second clock.
The insertion delay from ``clk`` to the block's registers is given below as
the mean arrival at the registers, midway between early and late, with 5%
derate. The first column is from an ideal edge at ``clk``, as the hand-off
constraints state it. The second has the BUFx4 driver of the specification on
``clk``, as sign-off measures it.

======  ===================  ======================
Corner  Ideal edge at clk    BUFx4 driver on clk
======  ===================  ======================
SS      351.7 ps             364.3 ps
TT      --                   253.6 ps
FF      185.2 ps             191.0 ps
======  ===================  ======================

These are the figures of release 1.3's function in release 1.7 (flow run
14). From an ideal edge the SS figure is 15.1 ps earlier than release 1.3's
layout gave (366.8 ps) and the FF figure 10.6 ps earlier (195.8 ps), so a top
balanced on release 1.3 must take the new figures.

The block's port budgets count from that mean arrival, not from the edge at
``clk``. The registers on port paths arrive within 25.9 ps of the mean at
every corner (shift mode, SS; 10.5 ps in functional mode), against a limit of
30 ps. The top's tree must therefore deliver
``clk`` to each instance so that its neighbours meet the budgets below, with
the block's insertion delay counted. Every minimum delay is 0.

==========================================  =================  ==================  =====  ============
Ports                                       Input delay (max)  Output delay (max)  Load   Clock
==========================================  =================  ==================  =====  ============
``s_axis_*``                                360 ps             360 ps              5 fF   ``core_clk``
``m_axis_*``                                330 ps             330 ps              5 fF   ``core_clk``
``s_axil_*``                                850 ps             850 ps              10 fF  ``reg_clk``
``rst_n``, ``scan_*``, ``reg_clk_phase``    470.5 ps           470.5 ps            10 fF  ``core_clk``
==========================================  =================  ==================  =====  ============

The hand-off constraints give the same budgets with the mean arrival of each
corner folded in (input delay plus the arrival, output delay less it), so
that they read on the Liberty model as well as on the netlist.

Release 1.4 has the same constraints and a clock tree of its own, whose
figures section 11 gives.

3 Register clock phase
======================

``reg_clk`` is ``core_clk`` passed by a clock gate in every second cycle. The
register interface is timed against it with 850 ps budgets, so a bus master on
the core clock launches and samples the register interface on the core edges
at which ``reg_clk_phase`` is sampled high. ``reg_clk_phase`` is a registered
copy of the divider state and is high throughout reset.

4 Reset
=======

``rst_n`` is synchronous to ``clk`` and must be held low for at least 16 core
cycles. Let E0 be the first core edge at which ``rst_n`` is sampled high. The
divider leaves reset first, and the register interface two core cycles later
at a ``reg_clk`` edge. The release is listed below.

==========  ================================================================
Edge        Event
==========  ================================================================
E0          ``reg_clk`` rises at every core edge up to and including E0
E0 + 1      ``reg_clk`` divides by two from here on
E0 + 3      Register interface out of reset, its ready outputs may rise
E0 + 5      Earliest ``reg_clk`` edge at which an access offered from E0 is taken
E0 + 8      ``s_axis_tready`` is high at edge E0 + 8 at the latest
==========  ================================================================

5 Power
=======

VDD and VSS enter on the M8 and M9 straps of section 1, which are the block's
supply pins. Power at the typical corner over the testbench's windows on the
final netlist of run 14 is given below. The SRAM figures rest on the SRAMs'
typical-only views and are estimates.

====================================  ==========  ==========  ==========
Power (mW)                            Idle        One lane    Full load
====================================  ==========  ==========  ==========
Standard cells                        0.856       4.206       15.050
SRAMs (estimate)                      0.773       4.794       17.276
Total (estimate)                      1.630       9.000       32.326
====================================  ==========  ==========  ==========

The grid was checked for static drop with the supplies ideal at the M9 pins
and each SRAM counted at the power that the specification states for it
(1.5 mW for a lane SRAM, 2.5 mW for a staging SRAM). The block's share of the
drop is 3% on each rail, of which run 14 uses 1.26% on VDD and 1.56% (10.9
mV) on VSS at the workload's power of 41.6 mW, an estimate. The 35,747 decap
cells of the fill (7,962 um2) hold charge on the rails; they are not in the drop or power
figures, since the kit has no model of them. The top's grid must hold the drop at
the M9 pins within the chip's budget less that 3%, since the two add.

Release 1.4's figures differ with its own layout, and section 11 gives them.

6 Test
======

Scan is entered with ``scan_en`` high, and ``clk`` runs at up to 100 MHz in
shift (10 ns, the shift-mode constraints). The block has eight chains from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_out[i]`` is driven by the last
flop of chain i. Chains 0 and 1 hold 1,805 flops and chains 2 to 7 hold 1,804.
The scan flops have only an inverted output, so each flop inverts, and the
chain's inverters add to that. The parity of each chain is given below, as the
scan check traced it on the final netlist. It follows the layout, so it must
be taken again from any new layout.

=======  =======  =========  =================================
Chain    Flops    Inverters  ``scan_out`` after N shifts
=======  =======  =========  =================================
0        1,805    10         ``scan_in`` inverted
1        1,805    8          ``scan_in`` inverted
2        1,804    10         ``scan_in`` unchanged
3, 5     1,804    4          ``scan_in`` unchanged
4        1,804    0          ``scan_in`` unchanged
6, 7     1,804    2          ``scan_in`` unchanged
=======  =======  =========  =================================

The 42 spare flops are on no chain; their scan and data inputs are tied low
and their outputs open. Release 1.4 has chains of the same lengths and
parity, with 4, 8, 6, 4, 0, 4, 4 and 0 inverters on chains 0 to 7.

The clock gates' test enables are ``scan_en``, so every gated flop shifts.
In functional mode ``scan_en`` must be held low. The 1,200 MHz grade has a
layout of its own, and section 12 gives the parity of its chains.

7 Views
=======

``make views`` builds the hand-off set below into ``build/flow/views/`` from
the final database. Each timing model and each corner's constraints are
written in a session with that corner alone. The layout of run 9 made the
committed abstract, models and spare map in ``views/``, and sign-off compares
them with the ones that ``make views`` builds. The abstract is that of
release 1.2.

Release 1.4 has the same set of files. ``make eco1-views`` builds it into
``build/eco1/flow/views/`` from the final layout of ECO 1, and its committed
abstract, timing models and spare map are in ``views/eco1/``, which the ECO's
sign-off compares in the same way. The GDS, netlist, parasitics and
constraints are built by make and read back by the views check. The abstract
of release 1.4 is byte for byte that of release 1.3.

The 1,200 MHz grade has the same set of files as well. ``make g1200-views``
builds it into ``build/g1200/flow/views/`` from the grade's final layout. Its
committed abstract, four timing models and spare map are in ``views/g1200/``,
listed under ``[[rebuilt]]`` in the grade's sign-off configuration, and its
abstract is byte for byte that of release 1.3. The GDS, netlist, parasitics
and constraints are built by make, never committed, and read back by the views
check in a clean environment. On the grade's closing layout the read-back
passed with a ``core_clk`` period of 833 ps in the functional constraints of
both corners.

==============================================  ===============================================
File                                            Contents
==============================================  ===============================================
``griselinia_cs.gds``                           Layout, SRAMs as empty abstracts
``griselinia_cs.lef``                           Abstract: pins, M1 to M7 blocked, supply straps
``griselinia_cs.v``                             Final netlist
``griselinia_cs_SS.lib``, ``_FF.lib``           Timing models, functional mode
``griselinia_cs_shift_{SS,FF}.lib``             Timing models, shift mode
``griselinia_cs_{SS,TT,FF}.spef``               Parasitics, one RC set for every corner
``griselinia_cs_{func,shift}_{SS,FF}.sdc``      Constraints of each mode at each corner
``griselinia_cs_spares.csv``                    Spare map: each spare cell's group, master,
                                                lower-left corner, orientation, flop clock net
==============================================  ===============================================

The functional models are written with ``scan_en`` held at 0 and have no arc
on it. The shift models are written from the shift-mode constraints, which
leave ``scan_en`` free. They contain setup and hold arcs of ``scan_en`` and of
every ``scan_in`` port and a clock-to-output arc of every ``scan_out`` port,
all against ``clk``, and the top times shift mode on them with the shift-mode
constraints. The models carry no derate, and the hand-off constraints apply 5%
once at the top.

8 Estimates
===========

The SRAM views are typical only. Timing through the SRAMs carries a 10%
derate at every corner in place of slow and fast views, and every SRAM power
figure, the full-load total and the static drop rest on the SRAMs' stated
power. These figures are estimates.

9 Sign-off
==========

Release 1.3 is commit 7bab1da, with the layout of flow run 9. It keeps the
RTL, the constraints, the outline, the pins and the abstract of release 1.2,
adds the spare groups and the decap fill to the base layers, and adds the
spare map to the views. The mean clock arrival stays within 2 ps of release
1.2's. The repository's run records give the whole sign-off of run 9 and of
the clean checkout of release 1.3. The mutant check's 20-CPU-second proof
limit stays listed as pending against the sign-off command, as in releases
1.1.1 and 1.2, so a machine that cannot prove mutant 23 in time ends
``SIGNOFF OPEN``. The sign-off figures that the top needs (port budgets,
clock arrival, static drop) are those of flow run 9.

Release 1.4 has a sign-off configuration of its own with the same limits, a
frozen table against release 1.3's final layout and the ECO's own targets
(section 11). ``make signoff`` runs the sign-off of release 1.3 and then of
ECO 1, each with the project's own checks. The release notes give the
commit of release 1.4 and its sign-off results. ``make signoff`` then runs the
whole sign-off and the own checks of the 1,200 MHz grade (section 12).

10 Spare cells
==============

Each of the eight instances carries 42 spare groups for fixes made in metal
alone. A group holds an ``SDFHx1`` scan flop, two ``INVx1``, two
``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an ``AOI21x1``, an ``OAI22x1``,
an ``XOR2x2``, a ``BUFx4`` and its ``TIEHIx1`` and ``TIELOx1``, named
``spare_NN_KINDi``. Every logic cell of the lanes, the ingest, the packer and
the register file lies within 25 um of a spare of each kind (23.2 um at most
in release 1.3's function). The inputs of the NAND and AND gates are tied to the
group's TIEHI and all others to its TIELO; a fix cuts the inputs it uses from
the tie net and leaves the rest tied. Every output is open. Each spare flop is clocked
from a gated branch that is closed while the block is idle: a lane's
configuration gate, the slice header gate or the configuration register
gate, by column. A fix that needs a flop on another clock must rewire its
clock pin in metal too. The spare map in the hand-off set gives each cell's
place, which is the same in every instance before mirroring.

Every spare is free in every configuration. The reach above holds for each
layout, and the release notes give each one's figure.

11 Release 1.4
==============

Release 1.4 is release 1.3's function with ECO 1's register changes, laid out
from its RTL in release 1.3's slot. Its die, macro places, signal pins and
supply straps are copied from release 1.3's final layout, and its placement,
lower grid and clock tree are its own. Up to commit 9f65bfc it was release
1.3's database with the change made in metal on five spare gates, which the
ingest fix of release 1.7 cannot use. What the top sees against release 1.3
is listed below.

==========================  ====================================================
Item                        Release 1.4 against release 1.3
==========================  ====================================================
Outline, pins, pin order    Unchanged. The abstract equals release 1.3's, byte
                            for byte.
Constraints, port budgets   Unchanged
Timing models               Its own, from its own layout, in ``views/eco1/``
Masks                       Its own below M8. The M8 and M9 straps and V8 are
                            release 1.3's.
Register behaviour          ``ID`` version 0x02, a changed ``ITERATIONS`` write
                            of 0 and ``CONTROL.clear`` (interface datasheet,
                            sections 5.1, 5.2 and 5.4)
Hand-off views              Committed in ``views/eco1/``, built into
                            ``build/eco1/flow/views/``
==========================  ====================================================

Software tells the two releases apart by ``ID`` bits [15:8], which read 0x02
in release 1.4 and 0x01 in releases 1.0 to 1.3. A driver that writes 0 to
``ITERATIONS`` or relies on ``CONTROL.clear`` leaving ``STATUS.malformed``
set must check the version first.

The frozen check of release 1.4's sign-off holds its pins, pin order,
outline, ports and the M8, V8 and M9 straps to release 1.3's final layout.
Its clock arrival, port-register offset, power and drop are given below, from
its closing layout (flow run E5). The SRAM figures are estimates.

==============================================  ==========================
Figure                                          Release 1.4
==============================================  ==========================
Mean clock arrival, ideal edge, SS and FF       370.0 ps, 195.5 ps
Mean clock arrival, BUFx4 driver, SS and FF     393.9 ps, 204.0 ps
Port registers from the mean, worst             29.5 ps (shift, SS),
                                                12.2 ps functional
Standard cells, idle, one lane, full load       1.019, 4.501, 15.026 mW
Static drop, VDD and VSS                        1.26%, 1.56% (10.9 mV)
==============================================  ==========================

Its hold slack at FF is +4.9 ps in functional mode and +1.8 ps in shift
mode, below the specification's +5 ps, which stays open in the pending list.

12 1,200 MHz grade
==================

The 1,200 MHz grade (release 1.5) is the function of release 1.4 in a
full-layer layout of its own at 833 ps. It drops into the slot of release 1.4.
The outline, the signal pins, the pin order, the port list and the M8 and M9
supply straps are those of release 1.3, and the abstract is release 1.3's byte
for byte, so the top's floorplan and its eight instances need no change.

The figures of this section are those of the grade's closing layout (flow run
G3). Its tree pads the two leaves of the configuration stage, which arrived
too early in shift mode in the grade's first layout (specification, section
8.4). What the top sees against release 1.4 is listed below.

==========================  ====================================================
Item                        1,200 MHz grade against release 1.4
==========================  ====================================================
Outline, pins, pin order,   Unchanged. The abstract equals release 1.3's, byte
ports                       for byte.
Supply straps               Unchanged (section 1). The grade's sign-off holds
                            M8, V8 and M9 to release 1.3's layout.
Signal layers               M1 to M7, blocked over the whole outline as before
Clock                       ``clk`` at 833 ps, ``reg_clk`` at 1,666 ps. Shift
                            mode stays at 10 ns.
Port budgets                Unchanged on the streams and the register
                            interface. ``rst_n``, ``scan_*`` and
                            ``reg_clk_phase`` get 416.5 ps, half the period,
                            instead of 470.5 ps.
Mean clock arrival          Earlier at SS and FF, as given below
Hand-off constraints        A period of 833 ps, and every port delay changed
                            with the arrival and the reset, phase and scan
                            budgets
Timing models               The grade's own, in ``views/g1200/``
Register behaviour          Unchanged, ``ID`` reads 0x4743_0204
Scan chains                 The same lengths, with a parity of their own
Spare cells                 The same 42 groups at the same places, none used
==========================  ====================================================

The mean clock arrival at the registers is given below, from an ideal edge at
``clk`` with 5% derate, as the hand-off constraints state it, for the closing
layouts of release 1.7 (flow runs E5 and G7).

=============  ======  ===========  ===============  ========
Clock          Corner  Release 1.4  1,200 MHz grade  Change
=============  ======  ===========  ===============  ========
``core_clk``   SS      370.0 ps     345.8 ps         -24.2 ps
``core_clk``   FF      195.5 ps     181.9 ps         -13.6 ps
``reg_clk``    SS      373.4 ps     342.8 ps         -30.6 ps
``reg_clk``    FF      200.0 ps     180.8 ps         -19.2 ps
=============  ======  ===========  ===============  ========

The core clock arrives 24.2 ps earlier at SS and 13.6 ps earlier at FF, which
is an interface change. The top's tree balances the instances and their
neighbours on these figures, so a top built for release 1.4 must take the
grade's.

With the BUFx4 driver of the specification on ``clk``, as sign-off measures
it, the mean arrival of ``core_clk`` is given below.

======  ===========  ===============
Corner  Release 1.4  1,200 MHz grade
======  ===========  ===============
SS      393.9 ps     367.7 ps
TT      272.2 ps     253.8 ps
FF      204.0 ps     190.4 ps
======  ===========  ===============

In functional mode the registers on port paths arrive within 8.5 ps of the
mean at every corner. In shift mode, where every scan flop is a port register,
they arrive within 16.5 ps (29.5 ps in release 1.4), against the limit of
30 ps.

The hand-off constraints fold the arrival into the budgets, as in section 2.
Their maximum delays for the grade are given below. Each differs from release
1.4's by the change in arrival, and those of the reset, phase and scan ports
by a further 54 ps, the change in their budget. The minimum delays are the
arrival itself, added on inputs and taken off on outputs.

==========================================  ===========  ===========  ===========  ===========
Ports                                       SS input     SS output    FF input     FF output
==========================================  ===========  ===========  ===========  ===========
``s_axis_*``                                705.8 ps     14.2 ps      541.9 ps     178.1 ps
``m_axis_*``                                675.8 ps     -15.8 ps     511.9 ps     148.1 ps
``s_axil_*``                                1,192.8 ps   507.2 ps     1,030.8 ps   669.2 ps
``rst_n``, ``scan_*``, ``reg_clk_phase``    762.3 ps     70.7 ps      598.4 ps     234.6 ps
==========================================  ===========  ===========  ===========  ===========

The chains of the grade have the lengths of section 6 and the parity below,
as the scan check traced it on the grade's final netlist.

=======  =======  =========  =================================
Chain    Flops    Inverters  ``scan_out`` after N shifts
=======  =======  =========  =================================
0        1,805    6          ``scan_in`` inverted
1        1,805    10         ``scan_in`` inverted
2, 5     1,804    6          ``scan_in`` unchanged
3        1,804    10         ``scan_in`` unchanged
4        1,804    0          ``scan_in`` unchanged
6        1,804    4          ``scan_in`` unchanged
7        1,804    2          ``scan_in`` unchanged
=======  =======  =========  =================================

Power at the typical corner over the testbench's windows at 833 ps, on the
grade's final netlist, is given below. The SRAM figures are estimates, as in
section 5.

====================================  ==========  ==========  ==========
Power (mW)                            Idle        One lane    Full load
====================================  ==========  ==========  ==========
Standard cells                        0.991       4.833       17.069
SRAMs (estimate)                      0.773       5.315       19.416
Total (estimate)                      1.764       10.148      36.485
====================================  ==========  ==========  ==========

Leakage of the standard cells at idle is 18.4 uW. The grade's sign-off counts
1.70 mW for each lane SRAM and 2.85 mW for each staging SRAM in the static
drop, the figures of section 5 scaled to 1,200 MHz. At the workload's power of
47.1 mW, an estimate, the drop is 1.41% (9.90 mV) on VDD and 1.76% (12.3 mV) on VSS, within the block's share of 3%.

The known limits of the grade are listed below.

* The whole sign-off of the grade's closing layout (run G7) ended ``SIGNOFF
  OPEN``: every check passed but the mutant check, whose proof of mutant 23
  was stopped at its time limit beside the sign-off's own gate-level runs.
  ECO 1's sign-off proved the same mutant of the same draw. Setup is +31.5 ps
  at SS and hold +11.1 ps at FF, and the grade's own checks passed.
* No check of the project fails on a shift-mode port-register offset over
  30 ps. Sign-off's bar in shift mode is 0.5 ns, so the grade's figure is read
  from its report.
* The grade has 160 hold cells on SRAM inputs, of its 847.
* The mutant check's proof limit stays pending against the sign-off command
  for the grade's configuration too.

13 Three-lane derivative
========================

The three-lane derivative (release 1.6) is release 1.4's function with three
lanes, in a full-layer layout of its own in a smaller strip for a readout ASIC
that needs a lower slice rate. Its slot is new: nothing of it is frozen
against release 1.3, and the top places it in a strip of its own between the
cell builder (south) and the clustering block (north). The figures of this
section are those of the derivative's closing layout in release 1.7 (flow run
D7), and release 1.4's are those of its closing layout (run E5).

==========================  ====================================================
Item                        Three-lane derivative against release 1.4
==========================  ====================================================
Outline                     287.712 x 56.160 um (16,157.9 um2), against
                            314.928 x 62.640 um
Ports                       The same 252 signal ports, names and widths, and
                            the same VDD and VSS
Pins                        The same edges, layers and pin size, at other
                            places (below)
Supply straps               M8 and M9 at release 1.3's pitch and offsets, cut
                            to the new outline: 13 VDD and 14 VSS on M9
Signal layers               M1 to M7, blocked over the whole outline
Clock                       ``clk`` at 941 ps, ``reg_clk`` at 1,882 ps, shift
                            mode at 10 ns, as release 1.4
Port budgets                Release 1.4's
Mean clock arrival          The derivative's own, as given below
Hand-off constraints        Release 1.4's budgets with the derivative's
                            arrival folded in
Timing models               The derivative's own, in ``views/3lane/``
Register behaviour          Version 0x02. ``ID`` reads 0x4743_0203, and
                            ``STATUS.lane_busy`` bit 3 reads 0
Throughput                  827,500 full slices per second, three quarters of
                            release 1.4's (interface datasheet, section 8.2)
Scan chains                 Eight chains of 1,435 flops (below)
Spare cells                 40 groups of its own, none used
==========================  ====================================================

The signal pins lie on the edges below. Every pin is 0.024 x 0.084 um, as in
section 1.

=======  ====  =====  ============================================  ========================
Edge     Pins  Layer  Ports                                         Span
=======  ====  =====  ============================================  ========================
South    68    M5     ``s_axis_*``, ``clk``                         x 170.400 to 198.840 um
North    67    M5     ``m_axis_*``                                  x 158.880 to 198.840 um
West     100   M4     ``s_axil_*``, ``rst_n``, ``reg_clk_phase``    y 0.768 to 55.320 um
East     17    M4     ``scan_en``, ``scan_in[*]``, ``scan_out[*]``  y 0.768 to 22.488 um
=======  ====  =====  ============================================  ========================

The supply straps, all 1.6 um wide, are given below.

=====  ====================  ===================================================
Layer  Direction             Straps
=====  ====================  ===================================================
M9     vertical, 21.6 um     13 VDD (first at x 5.8 um), 14 VSS (first at x 3.2 um)
M8     horizontal            VDD at y 5.8, 27.4 and 49.0 um; VSS at y 3.2, 24.8
                             and 46.4 um (lower edges), across the whole width
=====  ====================  ===================================================

``make 3lane-views`` builds the hand-off set of section 7 into
``build/3lane/flow/views/`` from the derivative's final layout. Its committed
abstract, four timing models and spare map are in ``views/3lane/``, listed
under ``[[rebuilt]]`` in its sign-off configuration, and its own abstract check
holds every later abstract to that committed copy. The GDS, netlist,
parasitics and constraints are built by make and read back by the views check
in a clean environment, with a ``core_clk`` period of 941 ps.

The mean clock arrival at the registers is given below, from an ideal edge at
``clk`` with 5% derate, as the hand-off constraints state it, and with the
BUFx4 driver of the specification on ``clk``, as sign-off measures it.

=============  ======  ===========================  ===========================
Clock          Corner  Ideal edge, release 1.4      Ideal edge, derivative
=============  ======  ===========================  ===========================
``core_clk``   SS      370.0 ps                     378.7 ps
``core_clk``   FF      195.5 ps                     202.3 ps
``reg_clk``    SS      373.4 ps                     370.8 ps
``reg_clk``    FF      200.0 ps                     197.3 ps
=============  ======  ===========================  ===========================

======  ===========================  ===========================
Corner  BUFx4 driver, release 1.4    BUFx4 driver, derivative
======  ===========================  ===========================
SS      393.9 ps                     406.4 ps
TT      272.2 ps                     282.1 ps
FF      204.0 ps                     212.0 ps
======  ===========================  ===========================

From the ideal edge the core clock arrives 8.7 ps later than release 1.4's at
SS and 6.8 ps later at FF. The derivative's layout of release 1.6 had it 41.3
ps earlier at SS (337.4 ps) and 23.9 ps earlier at FF (178.4 ps), so a top
built for release 1.6 must take the figures above. The top's tree balances
the instances and their neighbours on these figures. In functional mode the
registers on port paths arrive within 14.2 ps of the mean at every corner. In
shift mode, where every scan flop is a port register, they arrive within
28.8 ps, against the limit of 30 ps.

The hand-off constraints fold the arrival into the budgets, as in section 2.
Their maximum delays are given below. The minimum delays are the arrival
itself, added on inputs and taken off on outputs.

==========================================  ===========  ===========  ===========  ===========
Ports                                       SS input     SS output    FF input     FF output
==========================================  ===========  ===========  ===========  ===========
``s_axis_*``                                738.7 ps     -18.7 ps     562.3 ps     157.7 ps
``m_axis_*``                                708.7 ps     -48.7 ps     532.3 ps     127.7 ps
``s_axil_*``                                1,220.8 ps   479.2 ps     1,047.3 ps   652.7 ps
``rst_n``, ``scan_*``, ``reg_clk_phase``    849.2 ps     91.8 ps      672.8 ps     268.2 ps
==========================================  ===========  ===========  ===========  ===========

The chains have the lengths and parity below, as the scan check traced them on
the derivative's final netlist.

=======  =======  =========  =================================
Chain    Flops    Inverters  ``scan_out`` after N shifts
=======  =======  =========  =================================
0 to 7   1,435    0          ``scan_in`` inverted
=======  =======  =========  =================================

Power at the typical corner over the testbench's windows at 941 ps, on the
derivative's final netlist, is given below. The SRAM figures are estimates, as
in section 5.

====================================  ==========  ==========  ==========
Power (mW)                            Idle        One lane    Full load
====================================  ==========  ==========  ==========
Standard cells                        0.849       4.162       11.191
SRAMs (estimate)                      0.644       4.665       13.069
Total (estimate)                      1.493       8.827       24.260
====================================  ==========  ==========  ==========

The derivative's sign-off counts 1.5 mW for each lane SRAM and 2.5 mW for each
staging SRAM in the static drop, as release 1.3's. At the workload's power of
31.9 mW, an estimate, the drop is 1.60% (11.20 mV) on VDD and 1.17% (8.17 mV) on VSS, within the block's share of 3%.
