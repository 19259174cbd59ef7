.. ============================================================================
.. 20_ingest_fix.rst : flow runs 10 to 14, the ingest and pending fix
.. ============================================================================

======================================================
Runs 10 to 14: every configuration with the ingest fix
======================================================

1 Setup
=======

Two faults of the RTL shared by every configuration broke rules of the
interface datasheet. ``STATUS.pending`` came from the order queue alone and
read 0 while trailers waited in the output skid buffer. The ingest decoded a
slice's end behind its staging write, so a lane load on the SRAM being
written held the slice's last word, the next header, the queue entry, the
counters and the malformed flag for up to 128 cycles (design review, cases
64 and 65). The testbench's ``stall`` run shows both on the RTL before the
fix, with 10 error lines on release 1.3 and 11 on ECO 1 and the derivative::

   read STATUS: got 00000000, expected 00000020
   slice word 000000c100000011 taken 82 cycles after it was offered, limit 4
   read ACCEPTED: got 00000002, expected 00000001
   read STATUS: got 0000012f, expected 00000000 under mask 00000100
   read MALFORMED: got 00000001, expected 00000000

The fix (commit be327a0) decodes every word as it crosses the port and
replaces the input skid buffer and the single write stage by one write
register for each staging SRAM. The output buffer reports the words that it
holds, and pending covers them. The fix changes every configuration's
netlist, and ECO 1's spare gates cannot carry it, so all four configurations
were laid out again with the flow scripts of release 1.6: release 1.3 in
``build/flow``, release 1.4 (``make eco1-TARGET``), which is now laid out
from its RTL in release 1.3's slot as the grade is, the grade and the
derivative. Each flow from synthesis to the GDS takes about 100 s at eight
threads. Runs 10 to 14 are release 1.3's, and runs E2 to E5, G4 to G7 and D4
to D7 the layouts of the other three made from the same commit as runs 11 to
14.

2 Run 10: first layout
======================

Run 10 laid out release 1.3 from the RTL of commit be327a0. It closed at
+14.9 ps in the flow and +21.0 ps in sign-off's slack check at SS, against
the target of +20 ps, on paths from ``s_axis_tvalid`` (input budget 360 ps):

=====================================================  ==============
Endpoint from ``s_axis_tvalid``, flow at SS            Slack (ps)
=====================================================  ==============
``u_slice_ingest.last_position``, nine gates           +14.9
``g_slot_count[3]`` clock gate, through the commit     +20.9
``u_header`` clock gate                                +22.2
``g_slot_count[2]`` clock gate                         +23.0
=====================================================  ==============

Commit 15140c0 commits the slot an edge after the last word, with the queue
push, and lets the port's ready read the slot ring's next state. Between
slices the header register loads every offered word, and the last-position
flop loads at every transfer from a compare of registers.

3 Runs 11 and 12: the outline and the ready flop
================================================

Run 11 (commit 15140c0) closed release 1.3 at +28.3 ps in the flow with no
ingest path among the worst. Its die, which followed the synthesis, shrank to
314.064 um, and every pin moved. Run E2 closed at +31.3 ps. The grade (G4)
closed at +2.4 ps, on ``m_axis_tready`` to the output buffer's skid gate,
and the derivative (D4) at +23.8 ps, on ``s_axis_tvalid`` through nine gates
of the next-state decode to the ready flop. The settings now fix release
1.3's outline at 314.928 x 62.640 um, and commit cec8090 works the ready out
for each outcome of the transfer from registers and the offered word, so that
the transfer only selects among them. A sequential equivalence proof by
induction held the ingest to the revision before (1,660 points), and found
the difference planted in a copy.

Run 12 closed release 1.3 at +53.6 ps, E3 at +37.7 ps and D5 at +48.1 ps, and
the grade (G5) at +6.4 ps, on a path of seventeen gates from the dispatch slot
through the dispatch decision to the ready flop. A word held in a write
register waits behind a running load, and no load starts while one runs, so
commit 6c555a8 reads the dispatch decision only for a word loaded at the
same edge. The proof held again (1,659 points).

4 Run 13: the pins
==================

Run 13 closed every configuration (release 1.3 +26.4 ps, E4 +37.2 ps, G6
+25.2 ps and D6 +28.7 ps in the flow). At the fixed outline release 1.3's pins
still followed the placer's assignment, and 223 of its 252 signal pins lay
off the committed abstract. Commit b3f2ed4 copies release 1.3's signal pins
from its committed abstract, and the derivative's from its own, when the
floorplan is not frozen. Release 1.4 and the grade copy theirs from release
1.3's final DEF.

5 Run 14: closing layouts
=========================

The table gives the flow's own figures of the last layouts of each run, at
SS for setup and over both corners and modes for hold. Router violations
were 0 in every routed run whose log was read (runs 13 and 14 and their
companions, and E2).

=====  ==============  ==============  ===========  =====================
Run    Setup (ps)      Hold (ps)       Area (um2)   Worst path
=====  ==============  ==============  ===========  =====================
10     +14.9           +12.4           10,964       ingest, from the port
11     +28.3           +12.9           10,816       lane multiplier
E2     +31.3           +11.4           10,800       lane multiplier
G4     +2.4            +11.1           10,930       result port to skid
D4     +23.8           +12.1           8,823        ingest ready flop
12     +53.6           +12.4           10,807       lane multiplier
E3     +37.7           +12.0           10,847       lane multiplier
G5     +6.4            +12.7           10,907       ingest ready flop
D5     +48.1           +11.7           8,855        lane update
13     +26.4           +11.9           10,811       lane multiplier
E4     +37.2           +12.3           10,765       lane multiplier
G6     +25.2           +12.4           10,856       scan input to lane
D6     +28.7           +12.2           8,824        lane update
14     +26.0           +11.7           10,799       lane update
E5     +29.4           +5.8            10,775       lane update
G7     +28.1           +11.3           10,889       ingest write gate
D7     +24.3           +11.3           8,826        scan input to lane
=====  ==============  ==============  ===========  =====================

Every abstract that run 14 and its companions rebuilt is byte for byte the
committed one, and the final DEFs of E5 and G7 keep release 1.3's die, macros,
pins and supply straps.

6 Sign-off
==========

Each closing layout ran its whole sign-off with ``--record`` beside the
locked limits, one after another, from the working builds of commit 65e9c9d;
``signoff.csv`` keeps their figures. Release 1.3's ran beside the flows and
own checks of the other three and took 67 minutes; the others took about an
hour each, most of it the gate-level simulation of the ``counters`` run::

   SIGNOFF OPEN griselinia_cs (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS griselinia_cs_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN griselinia_cs_1200 (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record
   SIGNOFF PASS griselinia_cs_3lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

In release 1.3's run the mutant check stopped the proof of mutant 23 at its
20 CPU s limit (its log ends after the bounded search, ``Reached limit on the
number of timeframes (8)``) and the draw ended at 25 of 30 caught. The
mutant check alone on the same design then proved 23 in 3.1 CPU s and passed
at 26 of 30 (``--only mutants``, 11 minutes), and CI's mutant check of the
same RTL proved it in 5.1 s. The survivors are those of earlier releases
(11, 14, 16 and 24, which was 25), with 103 in control.

======================================  ======================  ======================  ======================  ======================
Figure                                  Run 14                  E5                      G7                      D7
======================================  ======================  ======================  ======================  ======================
Whole sign-off                          ``SIGNOFF OPEN``, 28      ``SIGNOFF PASS``, 30      ``SIGNOFF OPEN``, 29      ``SIGNOFF PASS``, 29
                                        passed, open: mutants   passed                  passed, open: mutants   passed
Setup at SS                             +34.5 ps                +39.1 ps                +31.5 ps (833 ps)       +27.1 ps
Hold, SS / FF                           +32.0 / +10.7 ps        +14.5 / +4.9 ps         +31.2 / +11.1 ps        +30.7 / +10.9 ps
                                                                (functional), +1.8 ps
                                                                (shift FF)
Hold cells                              752, 100 on SRAM        429, 176 on SRAM        847, 160 on SRAM        547, none on SRAM
                                        inputs                  inputs                  inputs                  inputs
Port registers, functional / shift      10.5 / 25.9 ps          12.2 / 29.5 ps          8.5 / 16.5 ps           14.2 / 28.8 ps
Mean arrival, ideal edge, SS / FF       351.7 / 185.2 ps        370.0 / 195.5 ps        345.8 / 181.9 ps        378.7 / 202.3 ps
Static drop, VDD / VSS                  1.26% / 1.56%           1.26% / 1.56%           1.41% / 1.76%           1.60% / 1.17%
Start / final utilization               52.0% / 54.7%           52.0% / 54.6%           52.4% / 55.2%           52.0% / 54.6%
Standard-cell area                      8,188.1 um2             8,165.1 um2             8,278.9 um2             6,506.5 um2
Standard cells, idle / one lane / full  0.856 / 4.206 / 15.050  1.019 / 4.501 / 15.026  0.991 / 4.833 / 17.069  0.849 / 4.162 / 11.191
(TT)                                    mW                      mW                      mW                      mW
Idle / one lane over full load          5.7% / 27.9%            6.8% / 30.0%            5.8% / 28.3%            7.6% / 37.2%
Gated flops                             99.5% of 14,476         99.5% of 14,476         99.5% of 14,476         99.4% of 11,520
Spares, share and reach                 0.77%, 23.22 um         0.77%, 23.14 um         0.76%, 23.06 um         0.92%, 22.14 um
Slice in one lane, interval x lanes     3,853; 963 x 4 = 3,852  3,853; 963 x 4 = 3,852  3,853; 963 x 4 = 3,852  3,853; 1,284 x 3 =
                                                                                                                3,852
Coverage; mutants main / control        98.9% / 98.6%; 25 of    98.9% / 98.6%; 26 of    98.9% / 98.6%; 25 of    98.9% / 98.1%; 26 of
                                        30 (26 alone) / 19 of   30 / 19 of 20           30 / 19 of 20           30 / 19 of 20
                                        20
======================================  ======================  ======================  ======================  ======================

Release 1.4's layout (E5) keeps +4.9 ps of hold at FF in functional mode and
+1.8 ps in shift mode, from ``scan_en`` to lane 3's accumulator entries,
below the specification's +5 ps, where the flow's own analysis gave +5.8 ps.
Its hold repair put in 429 hold cells (752 in run 14), 78 of them on scan
links (345 in run 14), and 176 on SRAM inputs. This stands open in the
pending list; an ECO round on E5's routed database with a larger hold margin
was not tried.

Release 1.3's own targets against release 1.2 are missed in run 14: idle
standard-cell power is 0.856 mW (+3.4% against 0.828 mW, bar +2%), full load
15.050 mW (+2.2% against 14.726 mW, bar +2%), and the mean clock arrival from
an ideal edge at SS is 351.7 ps (13.3 ps from release 1.2's 365.0 ps, bar 10
ps). The slice ingest takes 0.200 mW at idle, against 0.132 mW in release
1.3: the testbench drives random words on ``s_axis_tdata`` while
``s_axis_tvalid`` is low, and the port now feeds the header decode and three
registers' data inputs. Hold cells on SRAM inputs are 100, at release 1.3's
bar of 100. None of these was tried again on the fixed RTL.

7 Not run
=========

- A whole ``make signoff`` from a clean checkout, and the ``--release`` runs.
- The mutant port comparison of the testbench notes, section 5, over the
  ``stall`` run and the fixed RTL.
- CI did not run on the release's own commit here. It ran on a clean clone
  of commit 65e9c9d with an earlier wording of the pending row, beside
  release 1.4's sign-off at low priority, and passed in 29.5 minutes.
