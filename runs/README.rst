.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=========
Flow runs
=========

1 Runs
======

Every run below starts from the RTL in ``rtl/`` and ends at the stage given.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM
views, 28 ps setup and 8 ps hold uncertainty, scan flops and clock gates in
place, and ideal clocks before the clock tree. Hold before the clock tree is
given for completeness only. Overflow is that of a trial global route of the
placed design with a quarter of each layer held back. Area counts cells, taps
and macros.

The table lists the runs on the full RTL, with the record of each run that
decided something. Run 3 took the lane RTL as revised after run 2, with
``rst_n`` named as the reset in synthesis, and changed no layout setting.
From run 4 on, the layout is routed: WNS, TNS and hold are then those of
sign-off where a sign-off ran, else the flow's own on extracted wires, hold
being the worst over both modes and the SS and FF corners. Overflow is that
of the global route, and DRC counts the detailed router's markers.

===  ==========================  ========  ========  =========  ========  =====  ==========  ==============================
Run  Stage reached               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
===  ==========================  ========  ========  =========  ========  =====  ==========  ==============================
1    Placement, trial route      +39.0     0         +25.3      30        --     10,443      ``01_first_placement.rst``
2    Placement, trial route      +38.5     0         +25.0      19        --     10,443      ``01_first_placement.rst``
3    Placement, trial route      +74.9     0         +35.8      16        --     10,484      --
4    GDS, whole sign-off         +31.1     0         -52.8      0         0      11,213      ``02_first_route.rst``
5    GDS, partial sign-off       +36.3     0         +10.2      0         0      11,246      ``02_first_route.rst``
6    GDS, partial sign-off       +28.5     0         +8.4       0         0      11,142      ``03_trunk_and_hold.rst``
6    GDS, whole sign-off         +28.5     0         +8.4       0         0      11,060      ``04_whole_signoff.rst``
7    GDS, whole sign-off         +28.2     0         +10.4      0         0      10,862      ``05_hold_buffers.rst``,
                                                                                             ``06_power.rst``,
                                                                                             ``07_closing_run.rst``
7    GDS, whole sign-off         +28.2     0         +10.4      0         0      10,862      ``08_release_1_1.rst``
7    GDS, whole sign-off         +28.2     0         +10.4      0         0      10,862      ``09_release_1_1_1.rst``
8    GDS, own power, 25 trials   --        --        --         0         --     --          ``10_power_and_hold.rst``
8    GDS, whole sign-off         +39.3     0         +11.1      0         0      10,703      ``10_power_and_hold.rst``
8    GDS, whole sign-off         +39.3     0         +11.1      0         0      10,703      ``11_release_1_2.rst``
9    GDS, own power, 10 trials   --        --        --         0         --     --          ``12_spares_and_decaps.rst``
9    GDS, whole sign-off         +48.4     0         +11.8      0         0      10,772      ``12_spares_and_decaps.rst``,
                                                                                             ``06_power.rst``
9    GDS, whole sign-off         +48.4     0         +11.8      0         0      10,772      ``13_release_1_3.rst``
E1   ECO 1, whole sign-off       +48.4     0         +11.8      --        0      10,772      ``14_eco_1.rst``
E1   ECO 1, whole sign-off       +48.4     0         +11.8      --        0      10,772      ``15_release_1_4.rst``
G1   GDS, whole sign-off         +28.0     0         +11.8      0         0      10,838      ``16_grade_1200.rst``
G2   GDS, stopped sign-off       --        --        --         0         0      --          ``16_grade_1200.rst``
G3   GDS, whole sign-off         +31.9     0         +12.5      0         0      10,870      ``16_grade_1200.rst``
G3   GDS, whole sign-off         +31.9     0         +12.5      0         0      10,870      ``17_release_1_5.rst``
D1   GDS, layout checks only     +45.9     0         +11.5      --        0      8,878       ``18_three_lane.rst``
D3   GDS, whole sign-off         +66.8     0         +11.9      0         0      8,821       ``18_three_lane.rst``
10   GDS, slack and electrical   +21.0     0         +12.4      --        0      10,964      ``20_ingest_fix.rst``
11   GDS, flow only              +28.3     0         +12.9      --        --     10,816      ``20_ingest_fix.rst``
E2   GDS, flow only              +31.3     0         +11.4      --        0      10,800      ``20_ingest_fix.rst``
G4   GDS, flow only              +2.4      0         +11.1      --        --     10,930      ``20_ingest_fix.rst``
D4   GDS, flow only              +23.8     0         +12.1      --        --     8,823       ``20_ingest_fix.rst``
12   GDS, flow only              +53.6     0         +12.4      --        --     10,807      ``20_ingest_fix.rst``
E3   GDS, flow only              +37.7     0         +12.0      --        --     10,847      ``20_ingest_fix.rst``
G5   GDS, flow only              +6.4      0         +12.7      --        --     10,907      ``20_ingest_fix.rst``
D5   GDS, flow only              +48.1     0         +11.7      --        --     8,855       ``20_ingest_fix.rst``
13   GDS, flow only              +26.4     0         +11.9      --        0      10,811      ``20_ingest_fix.rst``
E4   GDS, flow only              +37.2     0         +12.3      --        0      10,765      ``20_ingest_fix.rst``
G6   GDS, flow only              +25.2     0         +12.4      --        0      10,856      ``20_ingest_fix.rst``
D6   GDS, flow only              +28.7     0         +12.2      --        0      8,824       ``20_ingest_fix.rst``
14   GDS, whole sign-off         +34.5     0         +10.7      2         0      10,716      ``20_ingest_fix.rst``
E5   GDS, whole sign-off         +39.1     0         +1.8       5         0      10,693      ``20_ingest_fix.rst``
G7   GDS, whole sign-off         +31.5     0         +11.1      0         0      10,807      ``20_ingest_fix.rst``
D7   GDS, whole sign-off         +27.1     0         +10.9      1         0      8,754       ``20_ingest_fix.rst``
===  ==========================  ========  ========  =========  ========  =====  ==========  ==============================

DRC is not run before detailed routing. The timing of runs 5 and 6 is from a
partial sign-off, which its record lists. In the rows of whole sign-offs the
area is the sum of the cell and macro areas that sign-off reports. Run 7 stitches the scan chains one clock gate at a
time and is the closing layout, whose figures are kept in ``signoff.csv``.
The two rows after it are whole sign-offs of the same layout, rebuilt from
clean checkouts of release 1.1, with the ``accepted`` testbench run, and of
release 1.1.1, with the pending row of the mutant check's proof limit; both
passed. Run 8 clocks the SRAMs ahead of their input flops, builds the tree of
smaller buffers and gives hold repair the kit's delay cells. Its 25 trials
were each taken to the final netlist and judged by the own power check and
the flow's timing, and their figures are in the run's record. Run 8 is the
closing layout of release 1.2, whose ``signoff.csv`` it wrote. The next row is
the whole sign-off of release 1.2's clean checkout. Run 9 adds 42 spare
groups, fixed before global placement, and the kit's decap cells to the fill,
and makes the root tree's delay pads BUFx2 save in front of port registers.
Its ten trials were each taken to the final netlist and judged by the own
power check, ``make cell-kinds`` and the flow's timing. Run 9 is the closing
layout of release 1.3, whose ``signoff.csv`` it wrote; its area of 10,772
um2 counts the spares among the cells and leaves the decaps out. The last
row is the whole sign-off of release 1.3's clean checkout. Run E1 is ECO 1,
the metal-only change of release 1.4 on run 9's final database: five spare
gates wired in metal and 16 nets routed again with every other net held, so
no global route of the whole design ran (overflow --). Its row is the whole
sign-off of its working build with ``--record``, and the last row that of
release 1.4's clean checkout, which signed off release 1.3 as well. Runs G1
to G3 are the 1,200 MHz grade, timed at 833 ps, with release 1.3's die,
macros and pins. G1 met timing but missed the port-register skew in shift
mode (31.6 ps), G2 padded the early clock leaves with BUFx2 and failed the
clock slew, and G3 pads them with BUFx4 and is the grade's closing layout,
whose figures ``signoff.csv`` keeps. The last row is the whole sign-off of
release 1.5's clean checkout, which signed off releases 1.3 and 1.4 as well. Runs D1 to D3 are
the three-lane derivative at 941 ps in a strip of its own (287.712 x 56.160
um, five macros). D1's layout checks passed, but the equivalence proof of its
stitched netlist ended undecided on an out-of-range read in the lane order
queue, which the derivative's RTL patch fixed; its global route log was not
kept. Run D2 placed the other lane arrangement (lane 0 alone west) for comparison
only; its figures are in the record, not in the table. D3 is the
derivative's closing layout, whose figures ``signoff.csv`` keeps.

Runs 10 to 14 lay out the RTL of the ingest and pending fix (release 1.7),
and runs E2 to E5, G4 to G7 and D4 to D7 lay out release 1.4, the grade and
the derivative from the same commits as runs 11 to 14, the grade at 833 ps.
Release 1.4 is now laid out from its RTL in release 1.3's slot, so its runs
route every net. Run 10's timing is from sign-off's slack and electrical
checks; the rows marked "flow only" give the flow's own figures, and their
DRC column is the detailed router's count where its log was read. Each
closing layout (14, E5, G7 and D7) ran its whole sign-off with ``--record``,
and ``signoff.csv`` keeps its figures. In these rows the overflow is the
global route's final count over the adjusted capacity, with free tracks on
every such edge.
