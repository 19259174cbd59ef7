.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=======================
Design review findings
=======================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading added cases 13 and 14, and a
reading of the routed layout added cases 15 and 16, the power and hold
work of release 1.2 added cases 17 to 21, and the spare cells and decap fill
of release 1.3 added cases 22 to 30, of which 26 to 30 are faults found in
that work. The review of the plan of ECO 1, the metal-only change of release
1.4, added cases 31 to 35, and cases 36 to 40 are faults found in building
it. The review of the plan of the 1,200 MHz grade (release 1.5) added cases
41 to 45, and cases 46 to 53 are faults found in building it. The review of
the plan of the three-lane derivative (release 1.6) added cases 54 to 58, and
cases 59 to 63 are faults found in building it or in the review of release
1.5. Cases 64 and 65 are faults of the RTL that every configuration shares,
found against the interface datasheet after release 1.6, and cases 66 to 71
were found in fixing them (release 1.7). Each finding below was fixed in the plan, or the row gives the reason for no fix, and the
last column names the test or run that covers it. Every test and run named for
cases 1 to 30 exists and was run on the design, with the results given in the
flow records. Cases 31 to 40 name the ECO's own make targets and checks of its
sign-off configuration, whose results the specification (section 8.3), the
testbench notes (section 8) and the release notes of release 1.4 give. Cases
41 to 53 name the grade's make targets (``make g1200-TARGET``) and checks of
its sign-off configuration. The own checks, their failing cases, the setup
classes and the whole sign-off were run on the grade's closing layout (flow
run G3), with the results given in the specification (section 8.4). The
floorplan check holds the placement, which G3 keeps from the grade's first
layout (flow run G1). Cases 54 to 63 name the derivative's make targets
(``make 3lane-TARGET``) and checks of its sign-off configuration, run on its
closing layout (flow run D3), with the results given in the specification
(section 8.5). Cases 64 to 71 name the ``stall`` testbench run, make
targets and checks of the four sign-off configurations, run on the closing
layouts of release 1.7 (flow runs 14, E5, G7 and D7), with the results given
in the flow record of those runs. Figures marked as estimates are hand
calculations, not runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reset with a lane idle: its gate is closed, so flops behind it keep their
       power-up state and the lane reports busy or offers a stale word.
     - high
     - Every clock gate is held open by its reset stage while reset is
       asserted. The minimum reset length counts the gate enable registers.
     - Testbench run ``reset``; gate-level runs from random and all-ones
       starts; the four-state run
   * - 2
     - A divider that is never reset leaves ``reg_clk`` and ``reg_clk_phase`` at
       X in four-state simulation and at a random phase in silicon.
     - high
     - The divider is reset to a fixed value with its gate open, so
       ``reg_clk`` runs at the core rate in reset and divides from a known
       phase after it.
     - Testbench run ``reset`` (phase and first access); the four-state run
   * - 3
     - N = 1: the next forward or output pass reads crossing 0 before the
       update has written it, and gets the old charge, or X.
     - high
     - A pass that reads crossings after an update waits until each update
       write has been issued.
     - Testbench runs ``hazard`` and ``random`` (N = 1 and 2 at 16
       iterations); the lane SRAM model's X on a same-address read and write
   * - 4
     - The packer filtered a slice with a threshold written after its dispatch.
     - medium
     - The lane copies the threshold at dispatch and compares in its own output
       pass.
     - Testbench run ``config`` (threshold written during an output pass)
   * - 5
     - A one-cycle event falls between ``reg_clk`` edges and is lost, or a write
       strobe lasting two core cycles clears a counter twice.
     - medium
     - Counters and sticky bits live on ``core_clk`` and are read as levels.
       Each write reaches the core as a one-cycle pulse.
     - Testbench runs ``random`` and ``malformed`` (counter values)
   * - 6
     - Two slots in one staging SRAM: a dispatch read and an ingest write meet
       on one port, and a stretched load leaves 11 cycles of budget.
     - medium
     - Slots alternate between the SRAMs, dispatch wins and ingest waits with
       ``s_axis_tready`` low.
     - Testbench run ``workload`` (``bench_slice_cycles``)
   * - 7
     - A stage gated by its own valid loses a word under back-pressure, and a
       gated valid flop repeats the trailer.
     - medium
     - A back-pressured stage is gated by its load condition, and no valid flop
       sits behind its own stage gate.
     - Testbench run ``random`` (result back-pressure)
   * - 8
     - Empty regions (N = 0) were dropped as malformed or sent to a lane.
     - medium
     - N = 0 is legal and is answered by a trailer alone, in order, without a
       lane.
     - Testbench runs ``random`` and ``malformed``
   * - 9
     - Port registers near the root arrive 150 to 250 ps before the mean of
       flops two gates deep (estimate), against a bar of 47 ps.
     - medium
     - The tree balances gated and ungated branches, and the flow reports
       port-register skew after the tree.
     - Clock-tree stage report of port-register skew; sign-off ``clocks``
       check
   * - 10
     - The IR budget counted only the added macro power, not the Liberty's
       2.9 mW for each free-running SRAM clock pin (about 40 mW for six
       macros).
     - medium
     - Each SRAM clock pin is gated by its access, and each SRAM gets a macro
       grid with dense M5 and M6 straps.
     - Sign-off ``power`` and ``ir`` checks
   * - 11
     - SLVT on entry flops and an ungated configuration pipeline put idle power
       at 10 to 15% of full load (estimate).
     - medium
     - Entry flops stay RVT or LVT. The configuration pipeline loads only on a
       write. The idle budget is itemized in the specification.
     - Power-ratio script on the ``idle``, ``onelane`` and ``workload`` runs
   * - 12
     - Three lanes would need an idle ratio within 10% to meet the one-lane
       target of 40%.
     - medium
     - The lane count is chosen on power as well as size, and stays at four.
     - Power-ratio script at four lanes
   * - 13
     - One full slice then four empty ones: the empty slices wait in the four
       slot descriptors, ``s_axis_tready`` stays low, and three lanes idle, so
       full slices retire once per about 4,100 cycles.
     - high
     - Accepted slices wait in a 32-entry order queue in the packer, and an
       empty slice takes no slot.
     - Testbench run ``mixed``
   * - 14
     - The register file leaves reset one stage before the divider, and sees
       two ``reg_clk`` edges 941 ps apart, so its first access is timed at
       half the period that sign-off assumes.
     - high
     - The divider is released first, and the register file two core cycles
       later, at a ``reg_clk`` edge.
     - RTL assertion on ``reg_clk`` edge spacing; testbench run ``reset``
       (first accepted access at E0 + 5)
   * - 15
     - Scan chains stitched by place alone link flops of different clock gates
       in three links of four. Each such link has an uncommon clock path, so
       hold repair pads it, and the buffers load functional nets in every
       mode (4,517 hold buffers in run 6, 3,022 of them on scan links).
     - medium
     - Each clock gate's flops are linked in one run, and the gates are
       visited by place, so that 502 links join two gates.
     - ``make hold-causes`` on every repairing stage; flow record of run 7
       (2,078 hold buffers, 357 on scan links)
   * - 16
     - The workload sent 17 slices, so three lanes were idle for the last
       third of the power window and full load held about three busy lanes,
       which overstated the one-lane ratio (38.1% against 31.5% expected).
     - medium
     - The workload sends 20 slices, which keep all four lanes busy through
       the window.
     - Power record of run 7 (lane gates open 99.9% each, one lane 29.5%)
   * - 17
     - Hold cells on paths from the ports could be saved by easing the
       minimum input delays or by counting them from another reference, which
       would hide the hold that a neighbour at the top needs.
     - high
     - The port delays, minimum delays of 0 among them, stay as the
       specification gives them. The port paths take one delay cell each in
       place of a chain of buffers.
     - Sign-off ``sdc`` and ``slack`` checks of run 8; ``constraints/`` has
       no change since release 1.1.1; flow record of run 8
   * - 18
     - Hold cells counted by the name ``hold*`` miss the hold buffers that
       setup repair puts in on its own (41 in the tree stage of run 7) and any
       cell that a hold step names otherwise.
     - medium
     - Every step that adds cells lists them in ``reports/STAGE.added``, and
       the kinds of the final netlist are counted from those lists.
     - ``make cell-kinds`` and ``make cell-kinds-fails``; flow record of run 8
       (916 hold cells, 45 on SRAM inputs)
   * - 19
     - A release signed off from a clean checkout whose ``runs/signoff.csv``
       still holds the figures of the earlier layout fails the ``record``
       check, or records figures that no committed run made.
     - medium
     - The whole sign-off of the working build runs with ``--record`` and its
       figures are committed before the clean checkout is signed off.
     - Record of release 1.2 (``record`` passed from the clean checkout)
   * - 20
     - An RTL change for power could add a mutant survivor that the locked
       testbench cannot answer, with the main draw at its bar of 26.
     - high
     - The RTL stays frozen unless a power report shows the cause in it, and
       a change lands only after the coverage and mutant checks pass on it.
     - No RTL change in release 1.2 (RTL of commit ffa8644); mutant check of
       run 8 at 26 of 30 and 19 of 20
   * - 21
     - A new clock tree moves the block's mean clock arrival, which the top
       balances the eight instances and their neighbours on.
     - high
     - The mean arrival is measured on every layout and, where it moves by
       more than 10 ps at a corner, given in the integration notes and the
       release notes as an interface change.
     - Hand-off constraints of run 8 (SS 365.0 ps against 354.0, FF 195.4 ps
       against 195.4); integration notes, section 2
   * - 22
     - A spare flop with its clock pin tied is an unclocked register, which
       the placement check, sign-off's ``constrained`` check and the gated
       share all fail; on the free-running clock each spare flop costs about
       1 uW at idle.
     - high
     - Each spare flop is clocked from a gated branch of its column's unit
       that is closed in the idle window: the lane configuration gates, the
       slice header gate, the configuration register gate.
     - ``make own-spares`` (every spare flop's clock pin on a clock net);
       ``make cell-kinds`` of run 9 (spare flops 0.0000 mW at idle); CI's
       placement check and sign-off ``constrained`` and ``gatesim`` of run 9;
       run record ``12_spares_and_decaps.rst``, section 1.3
   * - 23
     - Spare flops stitched into the chains would lengthen them and carry
       patterns through cells that a later fix may rewire.
     - medium
     - The stitch leaves ``spare_*`` out by name, and both chain checks
       require every other scan flop on a chain and every spare on none.
     - ``make check-floorplan`` in CI (14,492 of 14,492 scan flops on a
       chain, 42 of 42 spare flops on none) and ``make own-scan`` on run 9
   * - 24
     - Spare cells are standard cells, so they count into sign-off's
       ``cell_area_um2``; an area target taken on that figure would charge
       the spares to the design.
     - medium
     - ``make cell-kinds`` gives the spares a kind inside the standard-cell
       total, which it holds equal to ``cell_area_um2``, and the area target
       of release 1.3 is taken less the spares. Decaps are counted apart.
     - ``make cell-kinds`` with the sign-off report of run 9; README target
       table
   * - 25
     - Hold cells and power are figures of the final netlist: a global-route
       hold margin alone moved them by 173 cells in release 1.2's trials, so
       an idea judged at placement or the tree can lose what it seemed to
       gain.
     - medium
     - Every idea of release 1.3 was taken to the final netlist and judged
       with ``make cell-kinds`` and the own power check.
     - Run record ``12_spares_and_decaps.rst``, section 3 (trials a to j)
   * - 26
     - Spare groups placed before the pins moved 205 of the 252 pins, by up
       to 31.1 um, an interface change to the top.
     - high
     - The groups are placed after the pins, which then stay where release
       1.2 has them.
     - Trials d and e of run 9; the abstract of run 9 equal to release 1.2's
       (sign-off ``rebuilt``)
   * - 27
     - A fill pass of decaps alone stops at the first gap that no decap
       closes.
     - low
     - One pass with decaps and fillers, the widest cell that fits first.
     - Fill stage of run 9 (35,714 decaps, 21,070 fillers); sign-off
       ``drc`` and ``lvs`` of run 9
   * - 28
     - Spare flops far from their gate's own flops pull the gate away from
       them in global placement.
     - medium
     - The spare flops' clock pins leave the gate's net while the cells
       spread and join it again afterwards.
     - Trials a and c of run 9
   * - 29
     - Root-tree delay pads made BUFx2 are 9 ps faster and moved a port
       register 22.1 ps ahead of the mean arrival, against 15.6.
     - high
     - Pads with a port register behind them, directly or behind clock
       gates, keep their cell.
     - Trials h to j of run 9; sign-off ``clocks`` of run 9
   * - 30
     - The power breakdown fails on the spare cells' names, and the cell
       kinds named a gated branch with spare flops "other".
     - low
     - The breakdown has a spare row; the kinds name a branch by its sinks
       other than spare flops.
     - ``make power-record`` and ``make cell-kinds`` on run 9
   * - 31
     - A patched testbench in the copy would still read the locked vectors, since
       the testbench reads ``tests/cases`` from the repository root. The locked
       ``config`` case writes 0 to ``ITERATIONS`` and expects 1, and every run
       checks ``ID`` version 0x01, so the bench, coverage, mutant and gate-level
       checks of the ECO configuration would fail. The own power runs named the
       locked testbench.
     - high
     - The bench patch points the copy's testbench and design file at the copy's
       vectors, and the own simulation checks take the testbench from the make
       variable ``BENCH_TB``.
     - ``make eco1-bench`` (bench 15 of 15 items passed, on the copy's vectors);
       the own power check on the ECO layout with the copy's testbench
   * - 32
     - The committed views of the ECO would have included the GDS, the netlist
       and the parasitics, which the project does not commit.
     - high
     - The ECO's abstract, four timing models and spare map are committed in
       ``views/eco1`` under the configuration's ``rebuilt`` tables. The GDS,
       netlist, parasitics and constraints are built by make and read back by the
       views check.
     - ``make eco1-views`` and the views check in ``make eco1-own-checks``;
       sign-off ``rebuilt`` of the ECO configuration
   * - 33
     - "Fails on each change and nothing else" could not be judged from a
       failing testbench. The twelve runs each stop at 20 errors, and a slice
       solved at 1 iteration where 16 are expected gives up to 96 errors, so a
       change could hide behind another's errors.
     - high
     - Each seen-to-fail target compares every run's error lines with a committed
       list, and fails on a missing or an unlisted line. Each new check is placed
       so that it is reached before the error limit.
     - ``make eco1-bench-fails-on-release`` (39 listed lines) and ``make
       eco1-locked-bench-fails-on-eco1`` (34 lines), both in ``make test``
   * - 34
     - A bound on ``nets_rerouted`` taken from the run that it judges cannot
       fail.
     - high
     - The spare stage writes the list of nets whose connections it changes (16),
       and that count is the bound. A further net may be added only when the
       goal's reason names it with the router's error code. None was needed.
     - The spare stage's net list; sign-off ``frozen`` on the first ECO layout
       (``nets_rerouted`` = 16, every other item 0)
   * - 35
     - The pending row of the mutant check's proof limit named release 1.3's
       configuration alone, so it would not cover the ECO configuration, whose
       draw holds the same mutant 23.
     - high
     - The row is widened to ``griselinia_cs*:mutants:all``, and the own proof
       (``make compare-proof``) stands in for both configurations, since ECO 1
       leaves the update datapath as it is.
     - ``signoff/pending``; ``make compare-proof`` and ``make
       compare-proof-fails`` in ``make test``; mutant check of ``make
       eco1-bench``
   * - 36
     - The first ECO make handed its GDS to a sub-make in which the rule of the
       same target was the ECO rule itself, so make recursed without end.
     - medium
     - The ECO's layout rules are seen only by the top make. The sub-make of the
       ECO's layout reaches its views, GDS and checks alone.
     - ``make eco1-final`` from an empty ECO folder
   * - 37
     - A final database read back from the spliced DEF listed the supply ports
       first, so the order of the abstract's pins differed from release 1.3's, an
       interface change to the top.
     - high
     - The finish stage copies the routed nets' wires into the patched database,
       which keeps every other object and the port order.
     - Sign-off ``rebuilt`` of the ECO configuration; the ECO's abstract
       compared byte for byte with release 1.3's (equal)
   * - 38
     - The first ECO finish stage read the constraints before the parasitics, so
       the port delays were set on ideal clocks, and the flow's report read -255 ps
       setup and -313 ps hold.
     - medium
     - The constraints follow the parasitics, as in every routed stage.
     - The ECO's final timing report (+36.0 ps setup, +11.9 ps hold, the figures
       of release 1.3's flow)
   * - 39
     - Under the project's simulator the locked testbench's ``reset`` run fails
       even on release 1.3's RTL: its reset operation drops the register request
       valids at the clock edge itself. Verilator, which sign-off uses, passes it.
     - low
     - No fix in release 1.4, since the testbench is locked. The line is listed,
       and marked, in both cross-run lists, and the fix is left for a later
       release of the testbench.
     - ``make eco1-bench-fails-on-release`` and ``make
       eco1-locked-bench-fails-on-eco1``; sign-off ``bench`` of both
       configurations
   * - 40
     - The twelve testbench runs take 43 to 60 s against the bench's aim of
       40 s (43 to 44 s already in release 1.3), which slows the gate-level and
       mutant checks.
     - low
     - None. Sign-off notes the time and does not fail on it.
     - ``make eco1-bench`` (60 s)
   * - 41
     - The floorplan sizes each column from its unit's synthesized area, and
       the stream pins are spread over the gap between the staging SRAMs. A
       lane grown 3% by the synthesis at 833 ps widens its column by about
       1.3 um, narrows the pin field from 36.4 to about 31 um and moves all
       135 stream pins (estimate). Nothing before the whole sign-off compared
       the pins.
     - high
     - With ``frozen_floorplan`` set, the floorplan copies the die, the six
       macro places and the 252 signal pins, shape for shape, from release
       1.3's final DEF, and the columns follow the macro edges. A macro may
       move only for a cause that a report shows, and never moves a pin. None
       was moved. CI compares the grade's placed pins with release 1.3's
       abstract.
     - ``make g1200-check-floorplan`` in CI (252 of 252 pins in place); ``make
       g1200-check-floorplan-fails`` (``rst_n`` moved along its edge); sign-off
       ``frozen`` of the grade (0 changes to pins, pin order, outline and
       ports)
   * - 42
     - CI held the starting utilization to 52% within 1.5%, so about 4% of
       growth at 833 ps would fail it at the frozen outline (estimate), while
       the area target allows 10%. A die that followed the netlist would break
       the frozen outline.
     - high
     - The grade keeps release 1.3's outline and states its starting
       utilization, which the floorplan check holds to at most 55% there.
     - ``make g1200-check-floorplan`` in CI (52.5%, and 52.2% for release 1.3
       by the same check); ``make g1200-check-floorplan-fails`` (a die 10%
       narrower starts at 58.4% and fails)
   * - 43
     - The views stage copies every constraint line that it does not
       recognise into the hand-off constraints as text. A period held in a
       variable read from the environment would reach the chip top unresolved
       and be timed at 941 ps, and the read-back, which ran with make's
       environment, passed. A port budget held in a variable breaks the
       writer's arithmetic for every configuration.
     - high
     - The period is set once, as ``core_period`` in the grade's settings, and
       ``scripts/grade_files.py`` writes it and the half-period budgets into
       the grade's constraints as numbers. The hand-off constraints hold
       numbers and object queries only. Their read-back runs in a clean
       environment and fails unless the functional ``core_clk`` period equals
       the design file's.
     - The views check in ``make g1200-own-checks`` (833 ps at SS and FF) and
       in release 1.3's own checks (941 ps); the views case of ``make
       g1200-own-checks-fails`` (FF constraints with the period 100 ps longer,
       and a shift period read from the environment)
   * - 44
     - The own power runs took the testbench's default period of 941 ps and
       read the functional constraints by name, and the ratio script never
       reads the period. The dynamic part is about 13% higher at 833 ps, so a
       grade at 16.6 mW measured at 941 ps would be about 18.7 mW, over its
       18.5 mW bar (estimate).
     - high
     - The power runs take the period from the configuration's design file
       (``+period_ns``) and the constraints from ``FUNC_SDC``. They fail before
       any simulation when the design file's period differs from the
       constraints' ``core_clk``, and after a run that prints another period.
     - The power check in ``make g1200-own-checks`` (runs at 833 ps, 17.212 mW
       at full load); the wrong-period case of ``make g1200-own-checks-fails``
       (``core_clk`` 100 ps longer than the design file's)
   * - 45
     - The top may route over the block on M8 and M9 between the block's
       straps. The grid could change, no layer was frozen and the grade's
       abstract was compared only with its own committed copy, so a halved M8
       pitch would pass sign-off and short the top's wiring.
     - high
     - ``[frozen]`` holds the layers M8, M9 and V8 to release 1.3's final
       DEF. ``scripts/check_abstract.py`` holds the grade's abstract to
       release 1.3's pins, supply shapes, outline and origin, and lets the
       obstructions differ on implant layers alone. The grade's abstract is
       committed in ``views/g1200`` under ``[[rebuilt]]``.
     - Sign-off ``frozen`` of the grade (0 changes on M8, M9 and V8); the
       abstract check in ``make g1200-own-checks`` (254 pins, 18 VDD and 18
       VSS shapes, outline and 11 obstructions equal); its case in ``make
       g1200-own-checks-fails`` (``rst_n`` moved 5 um and a VDD strap on M8
       moved 10 um fail, an SLVT implant passes); sign-off ``rebuilt`` of the
       grade (the abstract equal)
   * - 46
     - The first floorplan of the grade stopped at the macro copy, because a
       macro that is already FIRM cannot be moved.
     - medium
     - The copy sets each macro PLACED, moves it and sets it FIRM again.
     - ``make g1200-floorplan`` (6 macros placed as in release 1.3's final
       DEF); release 1.3's final DEF and netlist rebuilt byte for byte
   * - 47
     - The views read-back's netlist script sourced the flow settings, which
       read the flow's home folder from the environment, so in the clean
       environment of case 43 it would have failed for every configuration.
     - medium
     - The script takes the Liberty list of its corner as an input, which the
       read-back reads from the configuration's settings.
     - The views check of release 1.3 and of the grade, both in a clean
       environment
   * - 48
     - A literal numbers-only rule for the hand-off constraints would fail
       release 1.3's, which hold the port lists in variables.
     - medium
     - A variable is allowed only when the same file sets it from an object
       query. Any read of the environment, ``source``, other ``set`` or
       reference to another variable fails.
     - The views check of release 1.3 and of the grade (pass); the views case
       of ``make g1200-own-checks-fails`` (shift period read from the
       environment)
   * - 49
     - The own utilization check prints "started at 52%", release 1.3's
       planned start, for the grade too, whose start is 52.5%.
     - low
     - None. The check holds no bar on that figure, and the floorplan check
       states the grade's real start.
     - The utilization check in ``make g1200-own-checks`` (55.5%); ``make
       g1200-check-floorplan`` (52.5%)
   * - 50
     - The grade has 65 hold cells on SRAM inputs, where release 1.3 has
       none. The plan clocks each SRAM early so that it meets its hold time
       without buffers.
     - low
     - None. The SRAMs' 50 ps hold time applies at every corner, and the
       hold cells meet it. The count is stated in the specification (section
       8.4).
     - ``make g1200-cell-kinds`` (780 hold cells, 65 on SRAM inputs); hold
       +12.6 ps at FF in the flow and +12.5 ps in sign-off
   * - 51
     - The first setup-class table listed the global-route stage, whose
       database times on placement estimates, so it repeated the tree's
       figures.
     - low
     - The stage is left out. The classes are reported after placement, the
       clock tree and the final stage.
     - ``make setup-classes`` and ``make g1200-setup-classes``
   * - 52
     - In shift mode every scan flop is a port register. On the grade's first
       layout (run G1) a flop of the configuration stage arrived 31.6 ps
       before the mean at SS, over the 30 ps limit. Sign-off passed it against
       its own shift-mode bar of 0.5 ns, and the flow's report counts the
       registers of the functional ports alone (7.2 ps).
     - high
     - The tree stage puts a buffer in front of the registers of every leaf
       whose registers all arrive more than ``early_leaf_limit`` before the
       mean, on its estimate at SS. The grade sets 30 ps, which pads the two
       leaves of the configuration stage (42 flops). A limit of 25 ps also
       padded 12 leaves of the output packer and took the flow's setup at SS
       to +13.6 ps. The pad is a BUFx4 (case 53).
     - Sign-off ``clocks`` of run G3 (13 of 13 items passed) and its port
       skew figure (18.5 ps in shift mode at SS, 8.0 ps in functional mode);
       the flow's final port-skew report (6.7 ps)
   * - 53
     - The first pads (run G2) were BUFx2, too weak for the 21 registers of a
       leaf. Sign-off's clocks check read a clock slew of 62.5 ps at TT on 21
       clock pins of the configuration stage, over its 60 ps.
     - medium
     - The pad is ``early_leaf_buffer``, a BUFx4, the tree's own leaf buffer.
     - Sign-off ``clocks`` of run G2 (failed, 21 pins over) and of run G3
       (36.6 ps at TT, no pin over)
   * - 54
     - At three lanes ``STATUS`` holds 0x7 where the locked testbench's
       ``config`` vectors expect 0xF under mask 0xF after four slices, and
       ECO 1's ``malformed`` vectors expect 0x12F and 0x2F under mask 0x13F,
       so both runs fail, and with them gate-level simulation and the mutant
       check. A pending row cannot help, since a release run allows nothing
       open.
     - high
     - The derivative's own testbench patch (``derivative/3lane/03_bench.patch``)
       lets the copy's vector generator take the lane count and writes the
       derivative's vectors with three lanes. The locked testbench and ECO 1's
       patch stay as they are.
     - ``make 3lane-cases-at-four-lanes`` (the patched generator at four lanes
       rewrites release 1.4's vectors byte for byte), ``make
       3lane-bench-on-release`` (the patched testbench prints the locked
       testbench's lines and figures on release 1.4's RTL),
       ``make 3lane-locked-bench-fails-on-3lane`` (13 committed lines), and
       sign-off ``bench`` and ``gatesim`` of run D3
   * - 55
     - The workload's full-load window ends at trailer 4 + ((20 - 1 - 4) /
       lanes) x lanes, the 20th of 20 at three lanes, after the last slice was
       dispatched. About 2.8 of 3 lanes are busy over it, so full load reads
       about 6% low and a layout over the 11.92 mW target could pass.
     - high
     - The same patch ends the window after ((trailers - 4 - lanes) / lanes) x
       lanes intervals, the 17th trailer at both lane counts, so the four-lane
       window is unchanged. The own power check fails when a lane's gate is
       open for less than 99% of the window.
     - ``make 3lane-own-checks`` (3.00 busy lanes from the gates over the
       window of run D3); the fails target's window into the drain, which
       failed on release 1.3 with lane 0 open for 94.6%; the locked testbench
       on the derivative read lane 2 open for 80.6% and 10.972 mW against
       11.683 mW
   * - 56
     - The floorplan check expected four lane SRAMs and ``LANES // 2`` of them
       west of the die's centre, with the north pins between the first two.
       The views check held the abstract to 314.928 x 62.640 um, the abstract
       rule compared every abstract with release 1.3's, the power breakdown
       had ``LANES = 4``, and the floorplan script put one lane west of the
       centre column and two east.
     - high
     - The checks take the lane count from the DEF or the instance list, the
       west lanes (``west_lanes``) and a fixed outline from the settings, and
       the reference abstract from the configuration. The derivative's
       abstract is held to its own committed copy. The releases' check output
       is unchanged but for the measured start (case 61).
     - ``make 3lane-check-floorplan-lanes-fails`` (lane 1 west against the
       settings, another outline, a lane SRAM missing), the views check's and
       abstract check's new failing cases in ``make 3lane-own-checks-fails``,
       the power breakdown's failing case with a lane gate missing, and
       ``make check-floorplan`` of the releases
   * - 57
     - The picture rules wrote fixed paths, so a second configuration's
       picture replaced ``doc/img/routed.png``.
     - low
     - Each configuration's make names its pictures (``g1200_``, ``3lane_``,
       ``eco1_``).
     - ``make g1200-routed-picture`` and ``make 3lane-routed-picture``
       (``doc/img/g1200_routed.png``, ``doc/img/3lane_routed.png``)
   * - 58
     - With the die following each synthesis, a resynthesis during closure
       could move the outline and every pin of the derivative and still pass.
       The die bound's comment gave a saving, not a share of the four-lane
       die.
     - low
     - After the first synthesis the derivative's settings fix the die at
       287.712 x 56.160 um (16,157.9 um2, 81.9% of the four-lane die), and the
       limits hold it to at most 17,000 um2, 86% of the four-lane die.
     - Sign-off ``goals`` of run D3 (``die_area_um2``); the floorplan check's
       outline item against the settings' die and the committed abstract
   * - 59
     - At three lanes the output packer's lane order queue is three entries
       deep, and its head read the entry past the end where the read pointer
       takes a value that it never reaches. The equivalence proof of the
       derivative's stitched netlist against its RTL ended undecided after
       540 s of search (run D1).
     - high
     - The derivative's RTL patch makes the head read entry 0 there. At a
       power-of-two depth the compare is always true.
     - ``make 3lane-equivalence`` (equivalent in 10 s on run D3), in ``make
       test``
   * - 60
     - Two makes of one build side by side wrote the same temporary content
       stamp, and one stopped with ``mv: cannot stat``.
     - low
     - Each make writes its stamp under a name of its own and renames it.
     - Two makes of the derivative's flow side by side after the change
   * - 61
     - The own utilization check printed "started at 52%", a constant, for
       every configuration, and the grade started at 52.5%.
     - low
     - The check measures the start DEF beside the stitch log and prints that
       figure.
     - ``make own-utilization`` (52.2% for releases 1.3 and 1.4, 52.5% for the
       grade, 52.3% for the derivative); the fails target's start DEF with
       rows half as long
   * - 62
     - Release 1.3's starting utilization was 51.9% in the specification and
       the README and 52.2% by the floorplan check.
     - low
     - The specification names the measure once (section 8): every placed
       instance at the start of placement, the spare groups among them, over
       the core. 51.9% was the die-sizing sum without the spare groups
       (0.3%). Every document gives 52.2%.
     - ``make check-floorplan`` and ``make own-utilization`` of release 1.3
       (52.2%)
   * - 63
     - The grade put 65 hold cells on SRAM inputs and release 1.3 none, with
       the cause untraced.
     - low
     - Traced: the grade's root tree is one level deeper, the net above
       staging SRAM 0's port gate is driven by a BUFx4, so the gate rose one
       level instead of two, and the tree stage's hold repair padded 64
       inputs that met hold narrowly. The grade's layout is unchanged.
     - ``flow/sram_hold.tcl`` on the grade's and release 1.3's tree stages
       (record of the grade, section 7)
   * - 64
     - With ``m_axis_tready`` held low, ``STATUS.pending`` read 0 while one,
       two or three trailers waited, with ``ACCEPTED`` ahead of ``RETIRED``.
       A trailer left the order queue when it entered the output skid buffer,
       and pending came from the order queue alone.
     - high
     - Pending also covers every word that the output buffer holds.
     - The ``stall`` testbench run (fails on the RTL before the fix) on every
       configuration's RTL, in ``make test`` and each sign-off's bench and
       gate-level checks
   * - 65
     - A lane load on the staging SRAM being written held the write stage,
       and the input skid buffer had taken the slice's last word and the next
       header. The slice's end was decoded behind them, so its queue entry,
       count and malformed flag waited up to 128 cycles for the load, the port
       refused an empty slice for no reason of the datasheet, and a clear or
       W1C written meanwhile saw stale counts.
     - high
     - Words are decoded as they cross the port. Each staging SRAM has one
       write register, and the registered ready refuses a staged word only
       while its slot is taken or its SRAM's write register waits behind a
       load. Loads still never wait.
     - The ``stall`` run: the empty slice's words are each taken within 4
       cycles, ``ACCEPTED`` reads 1 after a clear, and ``STATUS.malformed``
       and ``MALFORMED`` read 0 after a W1C and a clear written more than 8
       cycles after the last word
   * - 66
     - With the decode at the port, the counter events came an edge earlier,
       and a malformed slice taken at the edge that accepts a clear no longer
       met it in one core cycle. ECO 1's ``malformed`` run failed on the
       flag.
     - medium
     - The accepted and malformed events take one edge more than the queue
       push, the delay of a register write's clear pulse.
     - ECO 1's and the derivative's ``malformed`` runs (the meet cases)
   * - 67
     - The port decode put ``s_axis_tvalid`` (360 ps budget) in front of the
       slot ring, the header gate and the ready flop. Release 1.3's first
       layout of the fix closed at +21.0 ps in sign-off against +20, and the
       grade's at +6.4 ps in the flow, on a path from the dispatch decision to
       the ready flop.
     - medium
     - The slot commit moved an edge after the last word, the header
       register loads every offered word between slices, the ready is worked
       out for each outcome of the transfer and selected by it, and a held
       word's wait does not read the dispatch decision. Each step was proved
       equivalent to the one before by induction.
     - Sign-off slack of flow runs 14, E5, G7 and D7
   * - 68
     - Release 1.3's die followed the synthesis and its pins the placer's
       assignment. The fix's synthesis shrank the die to 314.064 um, and with
       the die fixed 223 of 252 signal pins still moved, so the chip top's slot
       would have changed.
     - high
     - The settings fix release 1.3's outline at 314.928 x 62.640 um, and the
       floorplan copies release 1.3's and the derivative's signal pins from
       their committed abstracts. Release 1.4 and the grade copy theirs from
       release 1.3's final DEF.
     - ``make check-floorplan`` of release 1.3 and the derivative against
       their committed abstracts, in ``make test``; the views check and
       sign-off's ``rebuilt`` check (every abstract rebuilt byte for byte)
   * - 69
     - ECO 1's five spare gates cannot carry the ingest fix, so release 1.4
       could no longer be release 1.3's database with a metal change.
     - medium
     - Release 1.4 is laid out from its RTL in release 1.3's slot, as the
       grade is, with its ``[frozen]`` table holding pins, pin order, outline,
       ports and the M8, V8 and M9 straps to release 1.3. The metal change's
       scripts stay in ``eco/eco1`` and ``scripts/`` and run at commit
       9f65bfc.
     - ``make ci-flow-eco1`` in ``make test``; sign-off ``frozen`` of flow
       run E5
   * - 70
     - Sign-off takes at most twelve testbench runs, and twelve were listed,
       so the new run had no place.
     - low
     - The ``accepted`` run, built by the testbench, is folded into the
       ``counters`` run with every check of both, and the new cases form one
       generated run (``stall``).
     - The ``counters`` run on every configuration's RTL
   * - 71
     - Release 1.4's layout of release 1.7 keeps +4.9 ps of hold at FF in
       functional mode and +1.8 ps in shift mode (``scan_en`` to lane 3's
       accumulator entries) in sign-off, below the specification's +5 ps,
       where the flow's own analysis gave +5.8 ps.
     - medium
     - None yet: it stands in the pending list. An ECO round on the routed
       database with a larger hold margin, then a whole sign-off, is the next
       step.
     - Sign-off ``slack`` of flow run E5
