.. ============================================================================
.. 18_three_lane.rst : flow runs D1 to D3, the three-lane derivative
.. ============================================================================

===================================================
Runs D1 to D3: the three-lane derivative at 941 ps
===================================================

1 Setup
=======

The derivative is release 1.4's function with ``LANES`` at 3, laid out in full
at 941 ps in a strip of its own. ``make 3lane-source`` copies the ECO copy
(``build/eco1/src``) to ``build/3lane/src`` and applies the patches of
``derivative/3lane`` in name order: the lane count, the copy's paths and the
testbench patch, after which the patched generator writes the derivative's
vectors with three lanes. ``make 3lane-TARGET`` runs the release's flow scripts
in ``build/3lane`` with the derivative's settings (``flow/settings_3lane.tcl``),
which name the lanes west of the centre column and, from run D1 on, the die.
Clocks, constraints, margins, cells, tree, spares and fill are release 1.3's.
The whole flow from synthesis to the GDS takes about one minute at eight
threads.

2 Run D1: first layout
======================

The first synthesis (28,564 cells, 11,538 flops) took 6,062.3 um2 of cells
with their scan flops and 2,247.2 um2 of macros. At 52% and 5:1, with the
height on eight rows, the floorplan gave a die of 287.712 x 56.160 um
(16,157.9 um2), and the settings fixed it there. Lanes 0 and 1 lie west of the
centre column and lane 2 east (arrangement B of section 3). The start was
52.2% by the floorplan check.

D1 was routed with no change to any release setting: 0 router violations,
setup +40.2 ps and hold +11.5 ps on the flow's extraction, port-register skew
12.5 ps in functional mode. A sign-off run of its layout checks alone
(``--only``, without the bench, gate-level, power and mutant checks) passed
21 checks; the goals check failed only for want of the bench's figures.

=================================  ==================
Sign-off figure of D1              Value
=================================  ==================
Setup at SS                        +45.9 ps
Hold, worst (FF)                   +11.5 ps
Port-register skew, worst          20.7 ps
Clock skew                         40.4 ps
Standard-cell area                 6,630.4 um2
Static drop, worst rail            1.61%
Wire length                        256,410 um
=================================  ==================

The flow's equivalence proof of D1's stitched netlist against the
derivative's RTL (``make 3lane-equivalence``, in ``make test``) ended
undecided after 540 s of search: ``no relation between the registers was
found``. Synthesis had warned that the read of the output packer's lane order
queue can pass the end of its three entries. The queue is ``LANES`` deep; at
three lanes its two-bit read pointer has a value that it never takes, and the
head read the entry past the end there, which is undefined in simulation and
any value after synthesis. The fix went into the derivative's RTL patch: the
head reads entry 0 at a pointer past the end (design review, case 59). The
proof then found the netlist equivalent in 10 s. The fix is the derivative's
only RTL change beyond the lane count; the four-lane RTL is unchanged.

3 Arrangement of the lanes
==========================

With three lanes the dispatch has one full lane pair, lanes 0 and 1, which
share one dispatch register and one reset stage, and one single lane. Two
arrangements were placed, each with a trial global route at a quarter of the
tracks held back (``make 3lane-congestion``):

* A: lane 0 west of the centre column, lanes 1 and 2 east, the floorplan
  script's default for three lanes (``west_lanes`` empty);
* B: lanes 0 and 1 west, lane 2 east (``west_lanes {0 1}``).

Each was placed on the first synthesis and again on the final one, after the
RTL fix of section 2. The placements of A, which went no further, are run
D2.

=====================================  ===============  ===============  ===============  ===============
Figure at placement                    A, first         B, first         A, final         B, final
=====================================  ===============  ===============  ===============  ===============
Wire length, placement (HPWL)          197,133 um       191,392 um       198,270 um       189,190 um
Wire length, trial global route        324,324 um       316,638 um       323,481 um       313,759 um
Overflow, trial global route           0                2                0                0
Tightest area, share of capacity       93%              98%              92%              93%
Worst setup slack, placement           +78.6 ps         +76.8 ps         +50.6 ps         +95.8 ps
Worst setup slack, trial route         +73.6 ps         +73.3 ps         +48.8 ps         +95.2 ps
=====================================  ===============  ===============  ===============  ===============

B needs 2.4% and 3.0% less wire at placement and in the trial route on the
first synthesis, and 4.6% and 3.0% less on the final one. Its two overflows
on the first synthesis lay at the east edge of lane 1's column, beside the
centre column (x 125 to 130 um, y 43 to 49 um), and the final synthesis has
none. A's worst path
on the final synthesis lies inside lane 2's update datapath, and B's slack
moved by 19 ps between the two syntheses, so the worst slack at placement is
within the noise between netlists; the wire length is not. The derivative
takes B, which also keeps lane pair 0's dispatch register and reset stage
between its two lanes.

4 Run D3: closing layout
========================

Run D3 is D1's flow on the final synthesis (28,650 cells, 11,538 flops),
which starts at 52.3%. ``make 3lane-setup-classes`` counts the setup endpoints
within 100 ps at SS by class, on the flow's own timing; the worst slack of
each class is given in brackets.

==============  ==================  ================  ================  ===========  ========  ===========
Stage           Accumulate loops    Update datapaths  Other plane file  Ports        Register  Other
                                                                                     clock
==============  ==================  ================  ================  ===========  ========  ===========
Placement       0                   0                 1 (+95.8)         0            0         0
Clock tree      64 (+72.4)          47 (+47.7)        76 (+44.5)        0            0         64 (+44.6)
Routed          81 (+81.3)          14 (+68.1)        39 (+60.9)        1 (+88.1)    0         21 (+64.9)
==============  ==================  ================  ================  ===========  ========  ===========

No class comes near failing: 156 endpoints lie within 100 ps on the routed
layout, against 4,783 in the 1,200 MHz grade. At 941 ps the derivative, like
release 1.3, keeps more than the +20 ps in hand with RVT and LVT cells alone,
so no class needed a fix and no SLVT cell was loaded.

The whole sign-off of run D3 with ``--record`` beside the locked limits took
27 minutes and ended::

   SIGNOFF PASS griselinia_cs_3lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ==========================  ==================
Figure of D3                           Result                      Target
=====================================  ==========================  ==================
Setup at SS                            +66.8 ps (flow +60.9 ps)    at least +20 ps
Hold, SS / TT / FF                     +32.2 / +19.1 / +11.9 ps    at least +5 ps
Hold cells                             636, none on SRAM inputs    stated
Port-register skew, functional         11.9 ps (SS)                at most 30 ps
Port-register skew, shift              21.3 ps (SS)                at most 30 ps
Mean ``core_clk`` arrival, SS / FF     363.3 / 188.4 ps            stated
Clock skew, clock slew at TT           34.5 ps, 30.3 ps            
Static drop, VDD / VSS                 1.61% / 1.17%               at most 3%
Die                                    16,157.9 um2, 5.12:1        at most 17,000 um2
Starting utilization                   52.3%                       52% within 1.5%
Standard-cell area                     6,573.5 um2                 at most 6,760 um2
Full-load standard-cell power, TT      11.151 mW                   at most 11.92 mW
Idle / one lane of three               7.0% / 36.8%                at most 15% / 40%
Lane gates over the full-load window   3.00 busy lanes             each at least 99%
SLVT share                             0%                          at most 35%
Gated flops                            99.4% of 11,577             at least 90%
Spares                                 0.89%, 22.25 um             0.5% to 2%, 25 um
Slice in one lane                      3,854 cycles                at most 4,100
Slice interval x 3                     1,284 x 3 = 3,852           at most 4,100
Coverage, lines / branches             98.9% / 98.1%               at least 90%
Mutants, all / control                 26 of 30 / 19 of 20         85% / 70%
Wire length                            250,203 um, 0 violations    
=====================================  ==========================  ==================

The own checks (power, gated share, SLVT share, utilization, four-state, scan
shift, spares, views read-back, abstract and the stand-in proof) passed on D3,
and so did their failing cases (``make 3lane-own-checks-fails``) and the
floorplan check (1,194 items). ``make 3lane-cell-kinds`` sorts D3's 33,106
standard cells and agrees with sign-off's area; its hold cells are 280 on D
pins from ports, 289 on scan links, 59 on other D pins, 5 on scan enable and
3 mixed. The record check wrote 18 figures to ``signoff.csv``.

The mutant check proved mutant 20 of the derivative's draw, the same change
as mutant 23 of the releases' (``pair_full[7]`` stuck at 1), equivalent in
11.2 CPU s and printed that nothing failed under the pending row
``griselinia_cs*:mutants:all``. Its survivors are 9, 10 and 21, which survive
in ECO 1's draw too, and 29, new to this draw: ``rst_n`` held at 1 in the reset
branch of lane 0's sequencer stage (``lane_sequencer.sv`` line 217), whose
control twin (102) survives as well. The testbench is locked in this job, so no test
was added for them. Branch coverage lost the one branch of the order queue's
fix that no run can take (entry 0 read at a pointer past the end).

Power at TT at 941 ps over the testbench's windows, from ``make
3lane-power-record`` on D3, is broken down below in mW. The full-load window
runs from 7,725 to 22,220 ns, and the lane gates give 3.00 busy lanes over it
(0.97 in the one-lane run).

====================================  ======  ========  =========
Part                                  Idle    One lane  Full load
====================================  ======  ========  =========
Lane 0 / 1 / 2 logic                  0.000   2.159     2.241 / 2.243 / 2.261
Root clock tree (63 buffers)          0.422   0.422     0.422
Lane 0 / 1 / 2 gated clock trees      0.001   0.953     0.986 / 1.047 / 1.060
Packer, ingest, register file and     0.056   0.066     0.085
other gated clock trees
Slice ingest                          0.133   0.149     0.115
Lane-pair stages, packer, register    0.080   0.093     0.116
file, reset, divider, top logic
Repair buffers                        0.005   0.185     0.533
Hold buffers                          0.046   0.046     0.021
Port buffers                          0.021   0.021     0.012
Leakage                               0.012   0.011     0.010
Standard cells                        0.776   4.105     11.151
SRAMs (estimate)                      0.644   4.664     13.069
====================================  ======  ========  =========

Idle is 7.0% of full load and rests on the free-running root tree (54% of
it), the ingest's input handshake and 70 ungated flops (valid bits, reset
stages, the divider, handshakes) of 11,577. One lane is 36.8%, against 38.0%
in proportion to three busy lanes (idle plus a third of the rise), since the
shared units' dynamic power grows less than in proportion.

The routed picture is ``doc/img/3lane_routed.png`` and the placed one
``doc/img/3lane_placed.png``.

5 Releases 1.3, 1.4 and 1.5 unchanged
=====================================

The floorplan script now reads ``west_lanes`` from the settings, and the
settings gained it, empty for the releases. After the change the final DEF
and netlist of release 1.3, ECO 1 (release 1.4) and the grade (release 1.5),
and the synthesized netlists, rebuilt from the changed scripts, have the
checksums below, equal to those of the clean checkout of release 1.5 (commit
9fd28be).

==================================  =========================  =========================
File                                Before (release 1.5)       After
==================================  =========================  =========================
Release 1.3 final DEF               ``b79ea9f8d7d10737...``    ``b79ea9f8d7d10737...``
Release 1.3 final netlist           ``711f5ddff4e469ad...``    ``711f5ddff4e469ad...``
Release 1.3 synthesized netlist     ``494787277e62a464...``    ``494787277e62a464...``
ECO 1 final DEF                     ``f8d290a2bba5f75d...``    ``f8d290a2bba5f75d...``
ECO 1 final netlist                 ``c461499828e1b0f3...``    ``c461499828e1b0f3...``
ECO 1 reference netlist             ``81b2a952cb58ed9c...``    ``81b2a952cb58ed9c...``
Grade final DEF                     ``1e69a301359b34c3...``    ``1e69a301359b34c3...``
Grade final netlist                 ``8cae5e716d50c8cc...``    ``8cae5e716d50c8cc...``
Grade synthesized netlist           ``60ec30130f6e548f...``    ``60ec30130f6e548f...``
==================================  =========================  =========================

The own checks' printed output on the three releases is unchanged but for the
utilization line, which now gives the measured start (52.2%, 52.2% and
52.5%).
