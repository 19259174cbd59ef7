.. ============================================================================
.. 04_whole_signoff.rst : whole sign-off of run 6
.. ============================================================================

====================================
Run 6: whole sign-off of both modes
====================================

1 Result
========

The layout of run 6 went through the whole sign-off in both modes (``func``
and ``shift``) at SS, TT and FF, from the sources of commit 4357bf5, with
``--record``. The verdict line was::

   SIGNOFF OPEN griselinia_cs (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except ``mutants``, which stands in the pending list. The
four layout faults of run 4's whole sign-off (static drop, hold on
``scan_en`` in shift mode, the ``scan_en`` port buffer and the unread
register inputs) are gone. The main figures are listed below against run 4.

=======================================  ==============  ==============
Figure                                   Run 4           Run 6
=======================================  ==============  ==============
Setup slack, func at SS (ps)             +31.1           +28.5
Hold slack, worst mode and corner (ps)   -52.8 (shift)   +8.4 (FF)
Static drop on VDD                       7.66%           1.36% (9.5 mV)
Clock skew, core_clk (ps)                --              20.6
Port-register skew (ps)                  --              11.5
Clock slew at the registers (ps)         --              26.3
Router violations, DRC markers           0, 0            0, 0
Placed cells                             --              44,008
Utilization                              --              56.5%
Power at the workload, TT (mW)           38.2            38.1
=======================================  ==============  ==============

Coverage reached 98.9% of lines and 98.6% of branches. The ``rtl`` check
proved the final netlist against the RTL except for 134 of 44,333 compare
points inside the weight multipliers, which rest on 20,000 random cycles.
The gate-level benches passed on the synthesized and the final netlists from
three random starts and from all ones.

2 Mutants
=========

The benches caught 25 of 30 mutants of the main draw (26 needed) and 19 of
20 in control logic. Of the five survivors of the main draw, four change no
port in any sequence: a result stage's data reload while its valid is low, a
read-clock enable of a lane SRAM that only saves power, the reset value of a
data register that is always loaded before use, and a term of a one-hot OR
that is already 0. The fifth moves the carry of the ``ACCEPTED`` counter from
0xFFFF and shows only after 65,536 slices, about 2.2 million cycles, which is
beyond the 40-second budget of the benches. The RTL and the draw stay as they
are, so the item stays open.

3 Own checks
============

The project's own checks ran on the final netlist and DEF of the same layout
(``make own-checks``), with the figures below.

=====================================  ====================  ===============
Check                                  Result                Target
=====================================  ====================  ===============
Idle power, typical corner             8.6% of full load     at most 15%
One lane of four busy                  38.1% of full load    at most 40%
Flops behind clock gates               99.5%                 at least 90%
SLVT share of cells                    0%                    at most 35%
Utilization, aspect ratio              56.5%, 5.03:1         5:1
Four-state run after reset             no unknown output     none
Scan shift through eight chains        pass, 1,812 flops     every chain
=====================================  ====================  ===============

The first run of the scan check read chain 1 as empty, because the routed
netlist drives ``scan_in[1]`` through a clock inverter, which the netlist
reader did not count as a repeater. The shift simulation had passed through
all 1,812 flops of that chain. Once the reader followed clock inverters, the
check passed.

Full-load standard-cell power is 12.06 mW, idle 1.04 mW and one lane 4.59 mW,
with the SRAMs counted apart. These figures rest on the SRAMs' typical-only
views, so they are estimates.

4 Rebuild from a clean checkout
===============================

``make signoff`` was then run in a fresh clone of commit 1d2c2e5, with an
empty build folder. It rebuilt the block from the RTL to GDS, ran the whole
sign-off and the own checks in 19 minutes at 8 threads, and ended with the
same verdict (``SIGNOFF OPEN``, 27 passed, mutants open). The ``record`` check
passed with all 20 figures within 2% of ``signoff.csv``, and every own check
passed with the figures above.

5 GDS merged by KLayout
=======================

The final GDS was first written by the layout tool. Since the GDS merge is a
step of the open tools, the finishing stage was changed to end at the DEF and
SPEF, and KLayout now merges the GDS with the flow scripts' own merge. The
first merge lost 976,839 wires and vias and misplaced every cell, because the
technology gave the LEF paths relative to the written DEF folder while KLayout
resolves them from its real folder, behind the build link. With the paths
relative to the real folder, DRC and LVS passed, and a whole sign-off from the
sources of commit 24d4aee ended as below, with the record check passing on all
20 figures::

   SIGNOFF OPEN griselinia_cs (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, faults
