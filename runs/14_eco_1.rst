.. ============================================================================
.. 14_eco_1.rst : metal-only ECO 1 on release 1.3
.. ============================================================================

==================================
ECO 1: three changes in metal only
==================================

1 Change
========

ECO 1 makes three changes of function on release 1.3's base layers, as
release 1.4 (ID version 0x02). A write of 0 to ``ITERATIONS`` stores 16
instead of 1, ``CONTROL.clear`` also clears ``STATUS.malformed`` in the same
core cycle as the counters, and ``ID`` reads 0x4743_0204. The RTL change is
``eco/eco1/01_register_file.patch``, and the model, testbench and cases
follow it in the next two patches. ``make eco1-source`` applies them to a copy
in ``build/eco1/src``, and ``make eco1-synth`` synthesizes the copy's RTL with
the release's script and constraints. That netlist has the release's 14,492
registers under the same names and is the ECO's reference.

The stages run on release 1.3's final database and take under a minute
together.

=====================  ==================================================================
Stage                  Step
=====================  ==================================================================
``9_1_spares``         Finds the five changed registers' input cones by query and
                       rewires them onto the nearest spare groups; lists the changed nets
Equivalence            Patched netlist against the resynthesized RTL, before routing
``9_2_route``          Every other net held as a special net; the changed nets alone
                       routed globally and in detail
``8_1_final``          The routed wires copied into the patched database; DEF, netlist,
                       SPEF and constraints written and checked against a splice
Equivalence            Final netlist against the resynthesized RTL
=====================  ==================================================================

2 Gate list
===========

Five spare gates of two groups carry the change, and five inputs of existing
cells move to other nets. No cell was added, removed, moved or resized, and
no spare flop or clock pin was used.

==================  =======  =============================================================  ================
Spare               Cell     Inputs and output                                              Serves
==================  =======  =============================================================  ================
``spare_02_nand1``  NAND2x1  ~d[3:1] zero test, ~d[0] -> ``eco1_iterations_zero_n``         ITERATIONS bit 4
``spare_02_nand0``  NAND2x1  ~d[4], ``eco1_iterations_zero_n`` -> ``eco1_iterations_bit4``  ITERATIONS bit 4
``spare_02_and0``   AND2x2   ~status_clear_pulse, ~clear_pulse -> ``eco1_malformed_keep``   malformed flag
``spare_01_nor1``   NOR2x1   other bit 9 sources, ID decode -> ``eco1_read_bit9_n``         read data bit 9
``spare_01_inv0``   INVx1    ``eco1_read_bit9_n`` -> ``eco1_read_bit9``                     read data bit 9
==================  =======  =============================================================  ================

The existing cells' inputs that moved are these. Here d is the captured write
data.

======================  =======  =========================================================================
Cell                    Pin      Change
======================  =======  =========================================================================
ITERATIONS bit 0 OA211  A2       From the zero test of d[3:1] to d[4]; the gate's own ~d[4] input then
                                 cancels the term, so the bit takes d[0] & ~d[4]
ITERATIONS bit 4 AO221  B1       From d[4] to d[4] | (d[3:0] == 0)
Malformed flag AO32     A3       From ~status_clear_pulse to ~status_clear_pulse & ~clear_pulse
Read bit 8 NOR2         A        From the ID decode to the gate's other input, so it inverts that alone
Read bit 9 OA21         A1       From the other bit 9 sources to those sources or the ID decode
======================  =======  =========================================================================

``spare_02`` lies on the west edge at y = 56.7 um and ``spare_01`` at
y = 33.2 um, both within 26 um of the cells that they serve. The spare map in
``views/eco1`` marks the five gates used. The tie-high net of ``spare_02``
keeps its driver alone, and every other spare input stays tied.

3 Proofs
========

The equivalence proof of the patched netlist against the resynthesized RTL,
before any wire was drawn, ended ``Verdict: EQUIVALENT (exit 0)``, and so did
the proof of the final netlist. The same proof of release 1.3's final
netlist against the patched RTL ended ``NOT-EQUIVALENT (exit 1)``, with the
difference found at ``s_axil_rdata[8]``. Its five undecided points were
configuration bits 36 and 40 (ITERATIONS bits 0 and 4), read data bits 8 and
9 and the malformed flag, the registers that the ECO changes.

4 Routing
=========

The routing session held 42,394 nets as special nets and routed the 16
changed nets in 3 s with no violation: 183 um of wire and 157 vias. The final
DEF equals the patched DEF with those 16 nets spliced in from the routing
session, so no other wire differs from release 1.3. The sign-off frozen check
on the first ECO layout read::

   PASS  frozen       10 of 10 items passed, 51 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The 16 nets are the five new nets of the spare gates, the nine register-file
nets that gain or lose a pin, and the tie nets ``spare_01_low`` and
``spare_02_high``. The bound of the ``nets_rerouted`` goal is that list, and
no net had to be added to it.

``make eco1-final`` compares both final DEFs. Eleven masks changed.

========  ======  ==================================================
Layer     Nets    Note
========  ======  ==================================================
M1, V1    16      Pin access of every changed net
M2        16
V2, M3    15
V3, M4    11
V4, M5    7
V5, M6    4       Three register-file nets ran there in release 1.3
========  ======  ==================================================

M7, V6, V7, M8, V8 and M9 did not change, nor did any base layer. M5 and M6
change because three of the nets that had to be routed again, two inputs of
read data bits 8 and 9 and the write data bit 4 net, ran on M5 or M6 in
release 1.3, and a net routed again loses its old shapes there.

5 Timing and power
==================

The paths through the spare gates have wide margins in the flow's timing of
the final layout, since each lies in the register clock's domain or is one
gate long.

==========================  ======================  ====================
Spare gates                 Setup SS / FF           Hold SS / FF
==========================  ======================  ====================
NAND pair (register clock)  +1,473.6 / +1,679.8 ps  +155.8 / +66.8 ps
AND2 (core clock)           +690.9 / +807.6 ps      +140.3 / +61.6 ps
NOR2 and INV (register)     +546.1 / +741.1 ps      +172.2 / +72.1 ps
==========================  ======================  ====================

The five registers that the ECO changes keep their margins. Their worst
slack, from the flow's timing of each final layout with extracted wires, is
below (ps), release 1.3 first and ECO 1 second.

=====================  ===============  ===============  ===============  ===============
Register               Setup SS         Setup FF         Hold SS          Hold FF
=====================  ===============  ===============  ===============  ===============
ITERATIONS bit 0       +419.6 / +418.6  +675.4 / +674.9  +116.5 / +116.5  +52.5 / +52.4
ITERATIONS bit 4       +410.4 / +409.4  +669.1 / +668.7  +125.3 / +125.4  +55.7 / +55.7
Malformed flag         +486.9 / +486.5  +717.0 / +716.9  +105.0 / +120.6  +45.1 / +54.0
Read data bit 8        +545.4 / +530.1  +742.4 / +732.6  +107.7 / +107.7  +45.0 / +44.9
Read data bit 9        +531.4 / +530.6  +735.5 / +735.2  +140.3 / +157.4  +57.1 / +68.5
=====================  ===============  ===============  ===============  ===============

The own power check at TT, with the patched testbench's activity on the ECO
layout, gave 0.842123 mW of standard-cell power at idle against release
1.3's 0.842001 mW (+0.01%), and 14.89607 mW at full load against 14.89595 mW
(+0.001%). The idle and one-lane ratios stay 5.65% and 28.43%.

6 Sign-off
==========

The whole sign-off of the ECO's working build with ``--record`` (the sources
of commit 3ef4acf, beside the locked limits, on the AMD EPYC machine of 15
cores) took 41 minutes 22 seconds and ended::

   PASS  frozen       10 of 10 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  gatesim      24 of 24 items passed, 2477 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS griselinia_cs_eco1: 30 passed; not applicable: antenna, levels, faults, record

Commit 3887dc2 holds its figures in ``signoff.csv``. Against release 1.3's
record, these figures moved.

==========================  ============  ============
Figure                      Release 1.3   ECO 1
==========================  ============  ============
``setup_slack_ns``          0.048382      0.048382
``hold_slack_ns``           0.011849      0.011849
``port_skew_ns``            0.0225        0.0225
``clock_skew_ns``           0.0347        0.0347
``ir_drop_pct``             1.56          1.56
``power_mw``                41.4947       41.4948
``wire_length_um``          311,096       311,197
``cell_area_um2``           8,243.71      8,243.71
``synth_cells``             35,803        35,785
``nets_rerouted``           --            16
==========================  ============  ============

``synth_cells`` counts the reference netlist, which is the resynthesized RTL
of the patched copy, 18 cells fewer than release 1.3's synthesis. The
placed cells (41,544) did not change. The check's proof of mutant 23 took
12.1 CPU s in this run (the times of its log), and the mutant check printed
its note that nothing failed under the pending row. The sign-off bench check
noted that the twelve runs took 55 s in all.

The spare map's header comment was reworded after this run, to name the free
and the used spares apart (commit 53591bc); nothing else of the committed
files differs from the run's.

7 Not run and open
==================

No antenna check runs, since the kit has no antenna rules, as for release
1.3. The DRC deck ran on 45 of the die's 224 windows, as it draws them. The
ECO's timing models and spare map were rebuilt and compared by sign-off's
``rebuilt`` check; the GDS, netlist, SPEF and constraints of the ECO are built
and read back by the views check in ``make eco1-own-checks``, which passed on
the working build with every other own check.
