.. ============================================================================
.. 07_closing_run.rst : closing sign-off of run 7
.. ============================================================================

================================
Run 7: closing sign-off
================================

1 Result
========

The layout of run 7 went through the whole sign-off in both modes at SS, TT
and FF, from the sources of commit 343785a, with ``--record``. The verdict
line was::

   SIGNOFF OPEN griselinia_cs (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record

Every check passed except ``mutants``, which stands in the pending list at 25
of 30 (26 needed). ``goals`` passed on the frozen outline (19,727.1 um2), and
``rebuilt`` found the committed abstract and timing models equal to the ones
just built. The own checks passed on the same layout::

   PASS power ratios: idle 7.2% (target at most 15%), one lane 29.5% (target at most 40%)
   PASS gated share 99.5% of 14492 flops (target at least 90%)
   PASS SLVT share 0.0% of 41467 cells (target at most 35%)
   PASS utilization 55.5% of the core (started at 52%), die aspect 5.03:1 (target 5:1)
   FOURSTATE PASS 666 cycles after a 16-cycle reset, no control output unknown, reg_clk_phase alternates
   SCAN PASS 8 chains, longest 1812 flops
   VIEWS CHECK PASS
   OWN CHECKS PASS

2 Figures
=========

The main figures are listed below against run 6's whole sign-off.

=======================================  ==============  ==============
Figure                                   Run 6           Run 7
=======================================  ==============  ==============
Setup slack, func at SS (ps)             +28.5           +28.2
Hold slack, worst mode and corner (ps)   +8.4 (FF)       +10.4 (FF)
Static drop on VDD                       1.36% (9.5 mV)  1.56% (10.9 mV)
Clock skew, core_clk (ps)                20.6            28.9
Port-register skew (ps)                  11.5            17.8
Clock slew at the registers (ps)         26.3            30.9
Router violations, DRC markers           0, 0            0, 0
Placed cells                             44,008          41,467
Hold buffers                             4,517           2,078
Cell area (um2)                          8,531.7         8,333.5
Utilization                              56.5%           55.5%
Wire length (um)                         299,255         310,538
Power at the workload, TT (mW)           38.1            41.9
Coverage, lines and branches             98.9%, 98.6%    98.9%, 98.6%
Mutants, main and control                25/30, 19/20    25/30, 19/20
=======================================  ==============  ==============

The power and the static drop rose because the workload now keeps all four
lanes busy through its window (20 slices in place of 17), which also moved
the own ratios from 9.2% and 37.7% to 7.2% and 29.5%. The wire length rose by
3.8% because the scan links now follow the clock gates rather than the rows.
The ``rtl`` check proved the final netlist against the RTL except for 131 of
44,333 compare points, which rest on 20,000 random cycles, as in run 6.

3 Clean checkout and release run
================================

A fresh clone of commit 40bd5b3, tagged ``v1.0``, with ``build/`` linked to
an empty folder, ran ``make signoff THREADS=8``. It rebuilt the block from
synthesis to GDS and the hand-off views, ran the whole sign-off and the own
checks in 21 minutes 49 seconds, and gave the same verdict::

   SIGNOFF OPEN griselinia_cs (not signed off): 28 passed; open: mutants;
   not applicable: lock, frozen, antenna, levels, faults
   OWN CHECKS PASS

``record`` passed 20 of 20 items, and every figure of its report equalled
that of the run above but the simulation time (6.8 s against 6.5 s). The
``lock`` check had no lock to compare in the clone and is N/A there. In the
project's own checkout it passed. ``signoff run signoff/griselinia_cs.toml
--release`` on the same clone then took 18 minutes and failed on the mutant
check alone, since nothing may be open at a release::

   SIGNOFF FAIL griselinia_cs (not signed off): 28 passed; failed: mutants;
   not applicable: lock, frozen, antenna, levels, faults

4 Not run or left open
======================

The mutant check is open, and its cause is in the pending list. The DRC deck
ran on 45 of the die's 224 windows, as sign-off draws them. Power and drop
rest on the SRAMs' typical-only views and are estimates.
