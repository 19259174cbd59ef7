.. ============================================================================
.. 06_power.rst : power by unit at idle, one lane and full load
.. ============================================================================

====================================================
Run 9: power by unit at idle, one lane and full load
====================================================

This record gives the layout of flow run 9 (release 1.3), with the spare
groups and the decap fill. It replaces the tables of run 7; the figures of
run 7 are kept beside them where they are compared, and section 5 keeps the
workload study made on run 7.

1 Runs and windows
==================

Power was taken on the final netlist of run 9 at the typical corner (TT
Liberty of every flavour) with the final SPEF, from three testbench runs on
that netlist. Each run first prints its power window, and a second run dumps
the block's nets over that window alone. A full slice has 96 crossings and
runs 16 iterations. The idle window starts after an empty slice and one of 8
crossings have drained, and each one-lane slice is sent after the results of
the one before. The windows are listed below with the share of each window
in which each lane gate was enabled, that is, in which the lane held a slice.

==========  =====================================  ================  ======  =======================
Run         Activity in the window                 Window (ns)       Cycles  Lane gates open (0 to 3)
==========  =====================================  ================  ======  =======================
idle        Clock running, no slice                1,135 to 3,958    3,000   0, 0, 0, 0%
onelane     Three full slices, one at a time       232 to 11,476     11,949  96.6, 0, 0, 0%
workload    20 full slices back to back, from the  7,604 to 18,475   11,553  99.9% each
            trailer of the 5th to the 17th
==========  =====================================  ================  ======  =======================

In each run 180,233 cell pins of 41,550 cells took their activity from the
dump, and 1,310 had no entry in it.

2 Power by unit
===============

The per-instance power of each run was grouped by unit from the flat
instance names. The rows are made up as follows.

===============================  ==================================================================
Row                              Instances
===============================  ==================================================================
Lane 0 to 3                      ``g_lane[i].u_lane.*``, without the lane SRAM and clock gates
Lane-pair stages                 ``g_pair[*].*`` (dispatch) and ``g_lane[*].u_result_stage.*``
Slice ingest                     ``u_slice_ingest.*``, without the staging SRAMs and clock gates
Output packer                    ``u_output_packer.*``, without clock gates
Register file                    ``u_register_file.*``, without clock gates
Clock divider, reset tree        ``u_clock_divider.*`` and ``u_reset_tree.*``, without the gate
Configuration stage, top logic   ``u_configuration_stage.*`` and the top level's own cells
Clock tree                       Every clock gate (``*_gate.u_cell``) and tree buffer (``clkbuf_*``)
Hold buffers                     ``hold*``
Repair buffers                   ``rebuffer*``, ``load_slew*`` and gates remapped by repair (``remap*``)
Port buffers                     ``input*``, ``output*`` and ``scan_en_port*``
Spare cells                      ``spare_NN_*``, the 42 spare groups
===============================  ==================================================================

The 59,607 decap, fill and tap cells draw no power in the report: the kit's
Liberty has no decap or filler cell, so the decaps' leakage is not modelled.
Cells added in layout carry no unit in their names, so hold and repair
buffers are given apart from the units that they serve. The table below
gives the dynamic power of each row, with the leakage of all standard cells
on a line of its own. Every SRAM figure rests on the SRAMs' typical-only
views and is an estimate.

===================================  ==========  ==========  ==========
Power (mW)                           idle        onelane     workload
===================================  ==========  ==========  ==========
Lane 0                               0.000       2.139       2.224
Lane 1                               0.000       0.000       2.229
Lane 2                               0.000       0.000       2.254
Lane 3                               0.000       0.000       2.241
Lane-pair stages                     0.027       0.032       0.049
Slice ingest                         0.132       0.148       0.158
Output packer                        0.009       0.012       0.021
Register file                        0.032       0.033       0.036
Clock divider, reset tree            0.015       0.015       0.015
Configuration stage, top logic       0.004       0.006       0.015
Clock tree                           0.527       1.574       4.958
Hold buffers                         0.056       0.056       0.044
Repair buffers                       0.000       0.179       0.616
Port buffers                         0.026       0.026       0.022
Spare cells                          0.000       0.000       0.000
Leakage, standard cells              0.015       0.014       0.013
**Standard cells**                   **0.842**   **4.235**   **14.896**
Staging SRAMs 0 and 1 (estimate)     0.258       0.442       0.891
Lane SRAMs 0 to 3 (estimate)         0.516       4.351       16.385
**Total (estimate)**                 **1.615**   **9.028**   **32.172**
===================================  ==========  ==========  ==========

The spare cells draw 0.1 uW, all of it leakage: the spare flops sit on the
lanes' configuration gates, the slice header gate and the configuration
register gate, which stay closed in the idle window and open only when a
slice is loaded or a register written.

The clock tree is split below by the clock that each part carries. A lane's
gated clocks run from its lane gate through the per-entry accumulator gates
and the SRAM port gates to its flops. The last row holds the register clock,
the lane-pair stages and the configuration stage. Run 7's figures stand
beside those of run 9.

=============================  ===========  ================  ================  ================
Clock tree part (mW)           Cells (7/9)  idle (7/9)        onelane (7/9)     workload (7/9)
=============================  ===========  ================  ================  ================
Root tree (``clk``)            76 / 85      0.587 / 0.474     0.587 / 0.474     0.587 / 0.474
Lane 0 gated clocks            333 / 415    0.001 / 0.001     1.041 / 1.037     1.077 / 1.072
Lane 1 gated clocks            368 / 453    0.001 / 0.001     0.001 / 0.001     1.201 / 1.223
Lane 2 gated clocks            369 / 418    0.001 / 0.001     0.001 / 0.001     1.138 / 1.086
Lane 3 gated clocks            357 / 397    0.001 / 0.001     0.001 / 0.001     1.095 / 1.016
Packer gated clocks            193 / 265    0.017 / 0.017     0.018 / 0.018     0.022 / 0.021
Ingest gated clocks            47 / 57      0.006 / 0.006     0.013 / 0.013     0.031 / 0.029
Register file gated clocks     19 / 26      0.003 / 0.003     0.004 / 0.004     0.005 / 0.005
Other gated clocks             41 / 54      0.024 / 0.025     0.026 / 0.027     0.033 / 0.033
=============================  ===========  ================  ================  ================

More than half of the idle power is still the root tree, which runs in every
cycle. The hold buffers, the ingest and the port buffers draw 0.21 mW together
at idle. The testbench changes ``s_axis_tdata`` at random in every cycle
without ``tvalid``, and the hold cells on the slice inputs switch with it.

3 Ratios
========

The ratios are standard-cell power over that of the workload, with the SRAMs
counted apart. They are listed below with the gated-flop share, which is
taken from the same netlist.

==============================  =======================  =======================  ============
Figure                          Run 7                    Run 9                    Target
==============================  =======================  =======================  ============
Idle over full load             7.2% (1.097 mW)          5.7% (0.842 mW)          at most 15%
One lane over full load         29.5% (4.515 mW)         28.4% (4.235 mW)         at most 40%
Full load, standard cells       15.326 mW                14.896 mW                --
Flops behind clock gates        99.5% of 14,492          99.5% of 14,534          at least 90%
==============================  =======================  =======================  ============

4 One-lane ratio
================

If power followed the number of busy lanes alone, one lane of four would
cost the idle power and a quarter of the rise from idle to full load, which
is 29.2% of full load at an idle ratio of 5.7%. The measured ratio is 28.4%,
0.8 points below. The busy lane costs about the same in both runs: lane 0
draws 2.139 mW in the one-lane window and 2.224 mW at full load, and its
gated clocks 1.037 and 1.072 mW, in proportion to its lane gate being open
for 96.6% and 99.9% of the window. Taking the lane gates' duty as the count
of busy lanes (0.97 against 4.00) gives 28.5%. The shared units hardly follow
the load. The root tree draws 0.474 mW in every run, the ingest 0.13 to
0.16 mW, and the packer, register file, divider and lane-pair stages less
than 0.05 mW each. The repair buffers follow the lanes, since most of them
sit on lane datapaths.

5 Workload of 17 and of 20 slices (run 7)
=========================================

The record of run 6 measured 38.1%, 1.9 points under the 40% target, on a
workload of 17 full slices. Its window ends at the trailer of the 17th
slice, which lane 0 solves alone, so lanes 1 to 3 had retired their last
slices 3.3 to 3.5 us before the window closed. Their lane gates were open
for 67.7% to 69.9% of it, and the window held 3.06 busy lanes rather than
four. With 0.97 busy lanes against 3.06, the quarter rule gives 37.4%, and
most of the remaining 0.7 points came from lane 0's gated clocks. The
testbench workload now sends 20 slices. The window stays at 7,604 to
18,475 ns and the throughput figures at 3,854 cycles a slice and 963 cycles
between slices, and every lane is busy to its end. The two workloads on run
7's netlist are compared below.

========================================  ========================  ==============
Figure                                    17 slices                 20 slices
========================================  ========================  ==============
Lane gates open in the window             99.9, 67.7, 68.8, 69.9%   99.9% each
Lanes 1 to 3, dynamic (mW each)           1.517 to 1.574            2.239 to 2.245
Full load, standard cells (mW)            11.978                    15.326
SRAMs at full load (mW, estimate)         13.378                    17.276
Idle over full load                       9.2%                      7.2%
One lane over full load                   37.7%                     29.5%
========================================  ========================  ==============

6 Method, checks and what was not run
=====================================

``make power-record`` runs ``own-power`` on the final netlist, DEF and SPEF
in ``build/flow/final/`` and then ``scripts/power_breakdown.py``, and writes
the tables above to ``build/checks/power/breakdown.log`` and
``breakdown.json``. The power script reports every one of the 101,157
instances with ``report_power -instances`` and prints the duty of each lane
gate's enable from the dump. The breakdown fails when a file, the ``Total``
or ``Macro`` line, the instance count or a lane gate line is missing, when a
line cannot be read, when a name fits no row, or when the rows do not add up
to the report's total in each of the four columns within one part in a
million. On the workload's list of run 6 with the total of lane SRAM 0 set
to 0 (a case of ``make own-checks-fails``), it failed with::

   FAIL power breakdown: workload: SRAM total power adds up to 9.281317 mW,
   the report's Macro line gives 13.377650 mW

On run 7's netlist it first failed on the gates that repair had remapped
(``no unit for instance remap3812``), which now count as repair cells. On
run 9's it first failed on the spare cells (``FAIL power breakdown: idle: no
unit for instance spare_00_flop0``), which now have their own row.

Power was taken at the typical corner only, from a simulation without the
cells' timing, so glitches are not counted. The SRAM figures rest on
typical-only views and are estimates. The hold and repair buffers were not
traced to the units that they serve.

The figures of run 9 come from the sources of commit 6dcacec, those of run 7
from commit ed4cdc5.
