# Griselinia-CS release 1.7

Release 1.7 fixes two faults of the RTL that every configuration shares and
delivers the four configurations again, each laid out from the fixed RTL:
release 1.3's function (`griselinia_cs`, flow run 14), release 1.4's
(`griselinia_cs_eco1`, run E5), the 1,200 MHz grade (`griselinia_cs_1200`,
run G7) and the three-lane derivative (`griselinia_cs_3lane`, run D7). The
configurations keep their functions, register versions and `ID` values, their
outlines, pins, pin order, supply straps and port budgets, and their
testbenches gain one run. A release is named by its commit. Release 1.7 is
commit 4382a8e.

**Where it stands.** Each closing layout ran its whole sign-off with `--record`
on the AMD EPYC machine of 15 cores, one after another
(`runs/20_ingest_fix.rst`). Release 1.4's (run E5) gave `SIGNOFF PASS
griselinia_cs_eco1: 30 passed`, and the derivative's (run D7) `SIGNOFF PASS griselinia_cs_3lane: 29 passed`. Release 1.3's function (run 14) and the grade
(run G7) gave `SIGNOFF OPEN` with every check passed but the mutant check,
whose proof of mutant 23 was stopped at its 20 CPU s limit beside the
sign-off's own gate-level runs, the fault of the command that `signoff/pending`
lists; the mutant check alone on release 1.3's function then proved it in 3.1
CPU s and passed, and ECO 1's run proved it in the grade's draw. Every own
check passed on the four layouts. Release 1.4's hold at FF, +4.9 ps in
functional mode and +1.8 ps in shift mode, is below the specification's +5 ps
and stands in the pending list. A clean-checkout `make signoff` and the
`--release` runs were not run for this release.

## Changes of release 1.7 since release 1.6

- **`STATUS.pending`** also covers the words held in the output buffer, so it
  reads 1 while a trailer waits at a stalled result stream (interface
  datasheet, section 5.2). It read 0 with one, two or three trailers held.
- **Slice ends at the port.** The ingest decodes every word as it crosses the
  port. A slice's queue entry, `ACCEPTED`, `MALFORMED` and `STATUS.malformed`
  follow its last word's transfer within 4 core cycles, whatever a lane load
  is doing; they waited up to 128 cycles behind a load of the SRAM being
  written, and a clear or W1C written meanwhile saw stale counts.
- **`s_axis_tready`** is low only for the reasons of datasheet section 2.2.
  The input skid buffer and the single write stage are replaced by one write
  register for each staging SRAM. A staged word is refused while its SRAM's
  write register waits behind a load, and a slice that waits for a slot or an
  order queue entry is refused at its first group word. An empty slice behind
  a slice whose last words met a load was refused for up to 128 cycles.
- **Throughput.** A lone full slice takes 3,853 cycles from its last input
  word to its trailer (3,854 before), and the slice interval stays 963 cycles
  at four lanes and 1,284 at three.
- **Release 1.4's layout.** The fix cannot be made on spare gates, so release
  1.4 is laid out from its RTL in release 1.3's slot, as the grade is, with a
  `[frozen]` table that holds its pins, pin order, outline, ports and the M8,
  V8 and M9 straps to release 1.3's layout. Its abstract is release 1.3's,
  byte for byte. The metal change's scripts stay in `eco/eco1/` and
  `scripts/` and run at commit 9f65bfc.
- **Outlines and pins.** Release 1.3's settings fix its outline at 314.928 x
  62.640 um, and the floorplan copies release 1.3's and the derivative's
  signal pins from their committed abstracts. Every abstract is byte for byte
  that of release 1.6.
- **Testbench.** The `stall` run checks `STATUS.pending` with one, two and
  three trailers held, an empty slice behind a slice whose last words meet a
  lane load of their SRAM (each word taken within 4 cycles of being offered),
  and a clear, a W1C and a clear after a malformed slice written after such a
  slice's last word. It fails on the RTL before the fix of every
  configuration. The `accepted` run is folded into the `counters` run, since
  sign-off takes at most twelve runs. `SEND` takes a wait limit, and `HOLD`
  holds `m_axis_tready` low.
- **Datasheet.** The register handshake, the timing of the counters and
  status, `lane_busy`, the enable, the ready after reset, the word at which a
  waiting slice stops and the slices taken with a stalled result stream are
  stated, and the full-slice count is a bound of at most 3,854 cycles.

The figures below are from each whole sign-off with `--record`, from the own
power check at TT, `make cell-kinds` and `make own-spares` on the final
layouts.

| Figure | Release 1.3 function, run 14 | Release 1.4 function, run E5 | Grade, run G7 | Derivative, run D7 |
|---|---|---|---|---|
| Whole sign-off with `--record` | `SIGNOFF OPEN`, 28 passed, open: mutants | `SIGNOFF PASS`, 30 passed | `SIGNOFF OPEN`, 29 passed, open: mutants | `SIGNOFF PASS`, 29 passed |
| Setup at SS | +34.5 ps | +39.1 ps | +31.5 ps (833 ps) | +27.1 ps |
| Hold at SS / FF, worst mode | +32.0 / +10.7 ps | +14.5 / +4.9 ps (functional), +1.8 ps (shift FF) | +31.2 / +11.1 ps | +30.7 / +10.9 ps |
| Hold cells | 752, 100 on SRAM inputs | 429, 176 on SRAM inputs | 847, 160 on SRAM inputs | 547, none on SRAM inputs |
| Port registers from the mean, functional / shift | 10.5 / 25.9 ps | 12.2 / 29.5 ps | 8.5 / 16.5 ps | 14.2 / 28.8 ps |
| Mean `core_clk` arrival, ideal edge, SS / FF | 351.7 / 185.2 ps | 370.0 / 195.5 ps | 345.8 / 181.9 ps | 378.7 / 202.3 ps |
| Static drop, VDD / VSS | 1.26% / 1.56% | 1.26% / 1.56% | 1.41% / 1.76% | 1.60% / 1.17% |
| Start / final utilization | 52.0% / 54.7% | 52.0% / 54.6% | 52.4% / 55.2% | 52.0% / 54.6% |
| Standard-cell area | 8,188.1 um2 | 8,165.1 um2 | 8,278.9 um2 | 6,506.5 um2 |
| Standard cells, idle / one lane / full load (TT) | 0.856 / 4.206 / 15.050 mW | 1.019 / 4.501 / 15.026 mW | 0.991 / 4.833 / 17.069 mW | 0.849 / 4.162 / 11.191 mW |
| Idle / one lane over full load | 5.7% / 27.9% | 6.8% / 30.0% | 5.8% / 28.3% | 7.6% / 37.2% |
| Gated flops | 99.5% of 14,476 | 99.5% of 14,476 | 99.5% of 14,476 | 99.4% of 11,520 |
| Spares, share and reach | 0.77%, 23.22 um | 0.77%, 23.14 um | 0.76%, 23.06 um | 0.92%, 22.14 um |
| Slice in one lane, interval x lanes | 3,853; 963 x 4 = 3,852 | 3,853; 963 x 4 = 3,852 | 3,853; 963 x 4 = 3,852 | 3,853; 1,284 x 3 = 3,852 |
| Coverage, lines / branches; mutants, main / control | 98.9% / 98.6%; 25 of 30 (26 alone) / 19 of 20 | 98.9% / 98.6%; 26 of 30 / 19 of 20 | 98.9% / 98.6%; 25 of 30 / 19 of 20 | 98.9% / 98.1%; 26 of 30 / 19 of 20 |

## Release 1.6

Release 1.6 is the first derivative of the block: release 1.4's function with
three lanes instead of four, laid out in full at 941 ps in a smaller strip of
its own, with five SRAM macros instead of six, for a readout ASIC that needs a
lower slice rate. It is built from release 1.4's RTL with the derivative's
patch (`LANES` at 3, and a defined head read in the lane order queue), release
1.4's testbench with the derivative's testbench patch, the release's flow
scripts with the derivative's settings (`flow/settings_3lane.tcl`) and the
layout of flow run D3. Releases 1.3, 1.4 and 1.5 stay as they are. A release
is named by its commit. Release 1.6 is commit 9f65bfc.

**Where it stands.** The whole sign-off of run D3 with `--record` gave
`SIGNOFF PASS griselinia_cs_3lane: 29 passed` (27 minutes), and every own
check passed on its layout (`runs/18_three_lane.rst`). Releases 1.3, 1.4 and
1.5 rebuilt byte for byte from the changed scripts. A clean checkout of
9f65bfc beside the locked limits, on the AMD EPYC machine of 15 cores, gave
`SIGNOFF PASS` for all four configurations in `make signoff THREADS=8` (30
passed for release 1.3, 31 for ECO 1, 31 for the grade and 30 for the
derivative, every own check passing, 158 minutes) and `SIGNOFF PASS` in the
derivative's `--release` run (30 passed, 26 minutes); the check proved the
derivative's mutant 20 in 11.5 CPU seconds there (`runs/19_release_1_6.rst`).

## Changes of release 1.6 since release 1.4

The port list, the clocks, the port budgets and the register behaviour
(version 0x02) are release 1.4's. `ID` reads 0x4743_0203, and bit 3 of
`STATUS.lane_busy` reads 0. What changes is the lane count, the outline and
every pin place, and with them the layout, the clock arrival and the rate.

| Item | Release 1.4 | Release 1.6 |
|---|---|---|
| Lanes, SRAM macros | 4, 6 | 3, 5 |
| Cells at synthesis | 35,791 | 28,645 |
| Outline | 314.928 x 62.640 um (19,727.1 um2) | 287.712 x 56.160 um (16,157.9 um2) |
| `ID` | 0x4743_0204 | 0x4743_0203 |
| Full slices per second at 1,062.5 MHz | 1.103 million | 827,500 |
| Mean core clock arrival, SS and FF, ideal edge | 366.8 ps, 195.8 ps | 337.4 ps, 178.4 ps |
| Full-load standard-cell power | 14.896 mW | 11.151 mW |

- **Derivative build.** `make 3lane-source` copies the ECO copy to
  `build/3lane/src` and applies `derivative/3lane/*.patch`: the lane count
  with the order-queue fix, the copy's paths and the testbench patch. The
  patched generator then writes the derivative's vectors with three lanes.
  `make 3lane-TARGET` runs any flow target in `build/3lane`.
- **RTL fix.** At three lanes the output packer's lane order queue read the
  entry past its end at a pointer value that it never takes, and the
  equivalence proof of the first layout ended undecided. The derivative's
  RTL patch reads entry 0 there; the four-lane RTL is unchanged.
- **Testbench patch.** The generator takes the lane count, and the
  full-load window ends at the 17th trailer at both lane counts, while every
  lane is busy. Three checks hold it: the generator at four lanes rewrites
  release 1.4's vectors byte for byte, the patched testbench prints the
  locked one's lines and figures on release 1.4's RTL, and the locked
  testbench fails on the three-lane RTL at 13 committed lines.
- **Floorplan.** The outline was derived from the first synthesis at 52% and
  5:1 and then fixed in the settings. Lanes 0 and 1, which share a dispatch
  register and a reset stage, lie west of the centre column and lane 2 east
  (`west_lanes`), which needed 3 to 5% less wire than lane 0 alone west.
- **Checks.** The floorplan, views, abstract and power checks take the lane
  count, lane sides, pin field and outline from the configuration instead of
  four-lane constants, each with a three-lane failing case. The own power
  check fails when a lane gate is open for less than 99% of the full-load
  window. The utilization check prints the start that it measures. The
  derivative's abstract is held to its own committed copy.
- **Views.** `make 3lane-views` builds the derivative's hand-off set. Its
  abstract, four timing models and spare map are committed in `views/3lane/`.
- **Pictures.** Each configuration's picture carries its name:
  `doc/img/g1200_routed.png` and `doc/img/3lane_routed.png` beside release
  1.3's `doc/img/routed.png`.
- **Make and CI.** `make signoff` runs all four configurations, each whole
  sign-off followed by its own checks. `make test` adds the derivative's
  bench, coverage and mutants, the three bench checks and its flow through
  global placement with its checks (`ci-flow-3lane`).
- **Review findings of release 1.5.** The README is short, with one table of
  targets by configuration; the release 1.3 start is 52.2% everywhere, by the
  measure that the specification names (section 8); the grade's 65 hold
  cells on SRAM inputs are traced (`runs/16_grade_1200.rst`, section 7).

The derivative's targets are listed below, each from run D3.

| Figure | Target | Run D3 |
|---|---|---|
| Sign-off | `SIGNOFF PASS`, both modes, SS and FF | 29 passed |
| Die | at most 17,000 um2, 5:1, start 52% within 1.5% | 16,157.9 um2, 5.12:1, 52.3% |
| Setup at SS | at least +20 ps | +66.8 ps |
| Hold at SS and FF | at least +5 ps | +32.2 ps (SS), +11.9 ps (FF); 636 hold cells, none on SRAM inputs |
| Port-register skew, both modes | at most 30 ps | 11.9 ps functional, 21.3 ps shift; mean arrival 363.3 ps SS, 188.4 ps FF |
| Static drop | at most 3% per rail | 1.61% VDD, 1.17% VSS |
| SLVT share | at most 35% | 0% |
| Idle, one lane of three | at most 15%, 40% | 7.0%, 36.8% |
| Full-load standard-cell power | at most 11.92 mW | 11.151 mW |
| Standard-cell area | at most 6,760 um2 | 6,573.5 um2 |
| Gated flops | at least 90% | 99.4% |
| Spares | 0.5% to 2%, 25 um | 0.89%, 22.25 um |
| Throughput | at most 4,100 cycles a slice in one lane, interval x 3 at most 4,100 | 3,854; 1,284 x 3 = 3,852; 827,500 slices per second |
| Coverage and mutants | the command's bars | 98.9% lines, 98.1% branches; 26 of 30, 19 of 20 |
| Testbench patch | its three checks | pass |
| Full-load window | every lane gate open at least 99% | 3.00 busy lanes |
| Releases 1.3, 1.4, 1.5 | rebuilt byte for byte and signed off | rebuilt byte for byte; `SIGNOFF PASS` 30, 31 and 31 in the clean checkout's `make signoff` |

## Release 1.5

Release 1.5 is the 1,200 MHz speed grade of release 1.4: the same function,
laid out in full at 833 ps in release 1.3's slot, so that a derivative ASIC
whose core runs at 1,200 MHz takes it in place of release 1.4 without any
change to its floorplan. It is built from release 1.4's RTL (release 1.3's
frozen RTL with the ECO 1 patch), the flow scripts of release 1.3 with the
grade's settings (`flow/settings_1200.tcl`) and the layout of flow run G3. A
release is named by its commit. Release 1.5 is commit 9fd28be.

**Where it stands.** The whole sign-off of run G3 with `--record` gave
`SIGNOFF PASS griselinia_cs_1200: 30 passed` (35 minutes), and every own
check passed on its layout (`runs/16_grade_1200.rst`). Releases 1.3 and 1.4
stay as they are: their final DEF and netlist rebuilt with the changed
scripts have the same checksums as before. The mutant check's proof time
limit stays pending as a fault of the sign-off command for all three
configurations, with the own proof in its place. A clean checkout of
9fd28be beside the locked limits, on the AMD EPYC machine of 15 cores, gave
`SIGNOFF PASS` for all three configurations in `make signoff THREADS=8` (30
passed for release 1.3, 31 for ECO 1 and 31 for the grade, every own check
passing, 119 minutes) and `SIGNOFF PASS` in the grade's `--release` run (31 passed, 35 minutes), and the check proved mutant 23 in
10.1 to 13.0 CPU seconds there (`runs/17_release_1_5.rst`).

## Changes of release 1.5 since release 1.4

The function, the testbench, the outline, the pins, the pin order, the port
list and the supply straps on M8 and M9 are release 1.4's, and `ID` reads
0x4743_0204 as in release 1.4. What changes is the clock and, with it, the
layout below M8 and the timing seen at the ports.

| Item | Release 1.4 | Release 1.5 |
|---|---|---|
| `core_clk` | 941 ps | 833 ps |
| `reg_clk` | 1,882 ps | 1,666 ps |
| Scan shift | 10 ns | 10 ns |
| Slice and result stream budgets | 360 ps, 330 ps | 360 ps, 330 ps |
| AXI4-Lite budgets, each way | 850 ps | 850 ps |
| Reset, phase and scan budgets (half the period) | 470.5 ps | 416.5 ps |
| Mean core clock arrival, SS and FF, ideal edge | 366.8 ps, 195.8 ps | 352.3 ps, 185.8 ps |
| Mean register clock arrival, SS and FF, ideal edge | 358.6 ps, 193.1 ps | 348.7 ps, 189.7 ps |
| Abstract | release 1.3's | equal to release 1.3's, byte for byte |

- **Grade build.** `make g1200-TARGET` runs any flow target in `build/g1200`
  on the ECO copy's RTL, with the grade's settings, constraints and design
  file. The period is set once, as `core_period` in the grade's settings;
  `scripts/grade_files.py` writes the grade's functional constraints (the
  `core_clk` period and the half-period budgets, numbers only) and its design
  file from release 1.3's constraints and the ECO copy's design file.
- **Frozen slot.** The floorplan copies release 1.3's die, six macro places
  and 252 signal pins from its final DEF, shape for shape, when the settings
  name it in `frozen_floorplan`; the unit columns follow the macro edges, and
  no macro moved. Placement, the grid up to M7 and the clock tree are the
  grade's own, and the spares and decap fill follow release 1.3's rules, so
  the grade can take a metal-only ECO too. The sign-off configuration
  `signoff/griselinia_cs_1200.toml` freezes pins, pin order, outline, ports
  and M8, M9 and V8 against release 1.3's final DEF.
- **Early clock leaves.** In shift mode every scan flop is a port register.
  The tree stage now pads a leaf whose registers all arrive more than
  `early_leaf_limit` before the mean with a BUFx4; the grade sets 30 ps, which
  pads the configuration stage's two leaves, and release 1.3 leaves it empty.
  Without it the first layout's configuration stage was 31.6 ps early.
- **Checks.** The own checks on the grade add the abstract check against
  release 1.3's committed abstract (obstructions may differ only on implant
  layers), the floorplan check at the frozen outline (at most 55% at the
  start, every pin at its abstract place), the hand-off read-back in a clean
  environment with the `core_clk` period held to the configuration's and
  numbers only in the constraints, and the own power check at the design
  file's period, which fails when the bench's period differs from the
  constraints'. Each has a failing case. `make setup-classes` sorts the
  near-critical setup endpoints by path class.
- **Views.** `make g1200-views` builds the grade's hand-off set into
  `build/g1200/flow/views/`. Its abstract, four timing models and spare map
  are committed in `views/g1200/` and compared by the grade's sign-off.
- **Make and CI.** `make signoff` runs release 1.3, ECO 1 and the grade, each
  whole sign-off followed by its own checks. `make test` adds the grade's
  flow through global placement with the placement and mode checks, the
  equivalence proof of its stitched netlist, the floorplan check and the
  early sign-off run (`ci-flow-g1200`).

The grade's targets are listed below beside release 1.4, each from its own
run: the whole sign-off of run G3 with `--record` for timing, skew, drop, area
and the frozen slot, the own checks (power at TT with the bench at 833 ps,
SLVT, gated share, spares, abstract, floorplan) and `make cell-kinds` for hold
cells.

| Figure | Target | Release 1.4, 941 ps | Release 1.5, 833 ps | Met |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` at the locked limits | PASS (30 passed with `--record`, 31 from the clean checkout) | PASS (30 passed with `--record`, 31 from the clean checkout of 9fd28be) | yes |
| `frozen`: pins, pin order, outline, ports, M8, M9, V8 | unchanged against release 1.3's final DEF | 0 changes (base layers too) | 0 changes in each | yes |
| Abstract against release 1.3's | pins, supply shapes, outline equal | equal | equal, byte for byte | yes |
| Start utilization at 314.928 x 62.640 um | at most 55%, stated | 52.2% (same check) | 52.5% | yes |
| Setup at SS, 28 ps uncertainty, 5% OCV | at least 0 | +48.4 ps | +31.9 ps | yes |
| Hold at SS and FF, 8 ps uncertainty | at least 0 | +11.8 ps | +12.5 ps (FF); 780 hold cells, 65 on SRAM inputs | yes |
| Port-register skew | at most 30 ps of the mean arrival | 22.5 ps | 18.5 ps (shift); 8.0 ps functional | yes |
| Mean clock arrival, ideal edge (BUFx4 driver) | stated | SS 366.8 ps (393.9), FF 195.8 ps (205.5) | SS 352.3 ps (371.5), FF 185.8 ps (193.8) | |
| Static drop, SRAMs at 1.70 and 2.85 mW | at most 3% per rail | 1.56% (SRAMs at 1.5 and 2.5 mW) | 1.42% VDD, 1.76% VSS (estimate) | yes |
| SLVT share | at most 35% | 0% | 0% | yes |
| Idle, one lane, over full load, TT | at most 15% and 40% | 5.7%, 28.4% | 5.6%, 27.6% | yes |
| Full-load standard-cell power, TT | at most 18.5 mW | 14.896 mW | 17.212 mW | yes |
| Standard-cell area | at most 9,070 um2 | 8,243.7 um2 | 8,341.8 um2 | yes |
| Gated flops | at least 90% | 99.5% | 99.5% | yes |
| Spares | 0.5% to 2% of the area, 25 um reach | 0.77%, 23.14 um | 0.76%, 22.63 um | yes |
| Throughput | 3,854 and 963 x 4 cycles | 3,854; 963 x 4 | 3,854; 963 x 4 | yes |
| Slices per second, one lane and four lanes | stated | 275,700; 1.103 M | 311,400; 1.246 M | |
| Releases 1.3 and 1.4 | final DEF and netlist rebuilt byte for byte, signed off | -- | same checksums before and after | yes |

No SLVT cell was needed, since no path fell short with RVT and LVT, and no
RTL change was needed. The idle leakage at TT is 15.3 uW. Release 1.4's drop
was analysed with the SRAM power of its own limits.

Known limits of release 1.5: 65 hold cells sit on SRAM inputs, where release
1.3 has none, and their cause was not traced; the power and drop figures rest
on the SRAMs' typical-only views and are estimates; the own utilization
check's line still names release 1.3's starting setting (52%) where the grade
starts at 52.5%.

## Release 1.4

Release 1.4 is release 1.3 with ECO 1, a change of function made in metal on
spare cells of release 1.3's base layers. It is the flat ASAP7 hard macro of
the three-plane charge solver at 941 ps, with four region lanes and six SRAM
macros, built from the RTL frozen at commit ffa8644, the layout of flow run 9
and the patches and stage scripts of `eco/eco1/`. A release is named by its
commit: release 1.4 is commit 3887dc2.

**Where it stands.** ECO 1 is built on release 1.3's final database, and make
still rebuilds release 1.3 from the same checkout. The patched netlist and
the final netlist of the ECO are each proved equivalent to the resynthesized
RTL of the patched copy. Sign-off's `frozen` check on the first ECO layout
found no change to the base layers, pins, pin order, outline, ports, clock
tree or supply layers, no cell added, removed, resized or moved, and 16 nets
rerouted, the bound of its goal. The sign-off bench check of the ECO
configuration passed (15 of 15 items). The whole sign-off of the ECO's
working build with `--record` gave `SIGNOFF PASS` (30 passed, 41 minutes),
with every figure of release 1.3's record unchanged but power (+0.0001 mW),
wire length (+101 um) and the reference's synthesized cells (35,785, 18
fewer), and the own checks on the ECO layout passed (`runs/14_eco_1.rst`). As
in releases 1.1.1 to
1.3, the mutant check stops each proof at 20 CPU seconds, which
`signoff/pending` lists as a fault of the sign-off command for both
configurations with an own proof in its place, so a machine that cannot prove
mutant 23 within the limit ends `SIGNOFF OPEN`. A clean checkout of 3887dc2
beside the locked limits, on the AMD EPYC machine of 15 cores, gave `SIGNOFF
PASS` for both configurations in `make signoff THREADS=8` (30 passed for
release 1.3 and 31 for ECO 1, every own check passing, 76 minutes) and in the
`--release` run of each (35 and 34 minutes), and the check proved mutant 23
in 9.5 to 10.8 CPU seconds there (`runs/15_release_1_4.rst`).

## Changes of release 1.4 since release 1.3

Release 1.4 changes three register behaviours, each given with its version
in the interface datasheet (sections 5.1, 5.2 and 5.4):

- A write of 0 to `ITERATIONS` stores 16, where release 1.3 stored 1. Values
  from 1 to 16 are stored as written and values from 17 to 31 store 16, as
  before.
- `CONTROL.clear` also clears `STATUS.malformed`, in the same core cycle as
  the four event counters. A malformed slice in that cycle leaves the bit
  set, as with a write of 1 to `STATUS` bit 8, which still clears it.
- `ID` reads 0x4743_0204 (version 0x02), where release 1.3 read 0x4743_0104.

No other function, port, pin or constraint changes. The figures below are
from the flow reports of the ECO's final stage, sign-off's `frozen` check on
the first ECO layout, the own power check at TT with the copy's testbench,
the spare check and a comparison of the committed views with release 1.3's.

| Figure | Release 1.3 | Release 1.4 | Target | Met |
|---|---|---|---|---|
| Cells added, removed, resized, moved | -- | 0, 0, 0, 0 | 0 each | yes |
| Nets rerouted | -- | 16 | at most 16, the spare stage's list | yes |
| Base layers, pins, pin order, outline, ports, clock tree, M8, M9, V7, V8 | -- | 0 changes | 0 changes | yes |
| Spare cells used | 0 of 588 | 5 of 588, in 2 groups | -- | |
| Masks changed | -- | 11 (M1 to M6, V1 to V5) | -- | |
| New wiring | -- | 183 um, 157 vias | -- | |
| Worst setup and hold slack, flow's final stage | +36.0 ps, +11.9 ps | +36.0 ps, +11.9 ps | -- | |
| Port registers from the mean, flow's measure | 15.3 ps | 15.2 ps | -- | |
| LEF abstract | -- | equal to release 1.3's | -- | |
| Timing models, largest change | -- | 0.88 ps (SS), 0.36 ps (FF) | -- | |
| Idle, standard cells, TT | 0.842001 mW | 0.842123 mW (+0.01%) | -- | |
| Idle over full load | 5.65% | 5.65% | at most 15% | yes |
| One lane over full load | 28.43% | 28.43% | at most 40% | yes |
| Free spares' reach | 23.14 um | 25.08 um (NAND2), 23.14 um (others) | reported only | |
| Twelve testbench runs, sign-off bench check | 43 to 44 s | 51 to 60 s | aim of 40 s, noted only | no |

The whole sign-off of the ECO's working build with `--record` gave these
figures against release 1.3's record.

| Figure | Release 1.3 | Release 1.4 | Target | Met |
|---|---|---|---|---|
| Worst setup slack, SS | +48.4 ps | +48.4 ps | at least +20 ps | yes |
| Worst hold slack | +11.8 ps | +11.8 ps | at least +5 ps | yes |
| Port registers from the mean arrival | 22.5 ps | 22.5 ps | at most 30 ps | yes |
| Static IR drop | 1.56% | 1.56% | at most 3% | yes |
| Full load, standard cells, TT (own power check) | 14.89595 mW | 14.89607 mW (+0.001%) | within 1% | yes |
| Wire length | 311,096 um | 311,197 um | -- | |
| Mutant 23's proof in the mutant check | 10.8 and 9.9 CPU s | 12.1 CPU s | within 20 CPU s | yes |

- **Patches.** Release 1.3's RTL, constraints and flow scripts stay as
  committed. Make applies the three patches of `eco/eco1/` in name order to
  a copy under `build/eco1/src` (the register file, then the model with its
  case generator and tests, then the testbench with its vectors and the
  copy's design file) and synthesizes the copy's RTL with the release's
  synthesis script and constraints. That
  netlist has the same 14,492 registers under the same names and is the
  reference of the ECO.
- **Spare gates.** The spare stage finds the input cones of the five changed
  registers by query and uses the nearest spare group to each change: two
  NAND2 and the AND2 of `spare_02` and a NOR2 and an inverter of `spare_01`,
  both on the west edge. Five existing cells of the register file have one
  input each moved. No flop was needed and no clock pin is rewired. The
  specification lists the gates and their connections (section 8.3).
- **Routing.** A session from the patched DEF holds every other net (42,394)
  as a special net, whose shapes the router only avoids, and routes the 16
  changed nets alone with 0 violations. The finish stage copies their wires
  into the patched database, so the port order and the abstract stay those
  of release 1.3. The final DEF must equal the patched DEF with the routed
  nets spliced in. The whole ECO takes under a minute, the synthesis of the
  copy excluded.
- **Equivalence.** The patched netlist before routing and the final netlist
  are both proved equivalent to the resynthesized RTL. Release 1.3's final
  netlist against the patched RTL is not equivalent (difference at
  `s_axil_rdata[8]`), as it must be.
- **Sign-off configuration.** `signoff/griselinia_cs_eco1.toml` has the
  same locked limits as release 1.3, takes the design, testbench and vectors from
  the patched copy, freezes the base layers, pins, pin order, outline, ports,
  clock tree and M8, M9, V7 and V8 against release 1.3's final DEF, and holds
  cells added, removed, resized and moved to 0 and nets rerouted to the 16
  nets of the spare stage's list. `make signoff` runs release 1.3's sign-off
  and then ECO 1's, each with the own checks.
- **Testbench.** The locked testbench is unchanged. The copy's testbench
  checks version 0x02 in the `config`, `malformed` and `counters` runs, with
  a new operation that meets a malformed slice with each clear in one core
  cycle. `make eco1-bench-fails-on-release` and `make
  eco1-locked-bench-fails-on-eco1` hold the error lines of each release's
  testbench on the other release's RTL to committed lists of 39 and 34
  lines, in `make test`. The testbench notes give both (section 8).
- **Views.** `make eco1-views` builds release 1.4's hand-off set into
  `build/eco1/flow/views/`. Its abstract, four timing models and spare map
  are committed in `views/eco1/` and compared by the ECO's sign-off. The
  spare map marks each spare `used` or `free`, and the spare check takes the
  ECO's gate list and reports the free spares' reach without holding it to
  25 um.
- **Pending list.** The mutant row is widened to `griselinia_cs*:mutants:all`
  and so covers the ECO configuration, whose draw holds the same mutant 23.
  The project's own `limits:cells` row is removed. The specification now
  states that the locked `cells` setting (108,000) is a bound on synthesis,
  not the planned size (section 4).

**Interface change.** Only the register behaviour changes, and software tells
the releases apart by the `ID` version. The outline, the pins, the abstract,
the constraints and the port budgets are those of release 1.3. The timing
models moved by at most 0.88 ps at SS and 0.36 ps at FF, since the new wires
add a little capacitance near the register file. Eleven masks change (M1 to
M6 and V1 to V5), the same in every instance.

The ECO's own targets held idle and full-load standard-cell power at TT
within 1% of release 1.3's, and both were met (+0.01% and +0.001%). The
nets-rerouted bound is at most 16, the nets that the ECO script changes.

## Changes of release 1.3 since release 1.2

Release 1.3 is commit 7bab1da. A clean checkout of it beside the locked
limits, on the AMD EPYC machine of 15 cores, gave `SIGNOFF PASS` in `make
signoff THREADS=8` (30 passed, every own check passing, 41 minutes) and in
the `--release` run (30 passed, 32 minutes), each with a note on the pending
row (`runs/13_release_1_3.rst`). The check proved mutant 23 in 10.8 and 9.9
CPU seconds there.

Release 1.3 puts spare cells for metal-only fixes and decap cells into the
base layers, with the RTL, the constraints, the testbench, the outline and
the pins of release 1.2 (`runs/12_spares_and_decaps.rst`). The figures below
are from the whole sign-off, from the own power check at TT and `make
cell-kinds` on the final netlist, and from `make own-spares`.

| Figure | Release 1.2 | Release 1.3 | Target | Met |
|---|---|---|---|---|
| Spare area | -- | 63.07 um2, 0.77% | 0.5% to 2% of the standard-cell area | yes |
| Farthest logic cell from a spare of its kind | -- | 23.14 um | at most 25 um | yes |
| Worst setup slack, SS | +39.3 ps | +48.4 ps | at least +20 ps | yes |
| Worst hold slack | +11.1 ps | +11.8 ps | at least +5 ps | yes |
| Cells added by hold repair | 916 | 906 | at most 1,000 | yes |
| Of those, on SRAM inputs | 45 | 0 | at most 100 | yes |
| Standard-cell area less the spares | 8,174.8 um2 | 8,180.6 um2 (+0.07%) | at most 1% above | yes |
| Idle, standard cells | 0.828 mW | 0.842 mW (+1.6%) | at most 2% above | yes |
| Full load, standard cells | 14.726 mW | 14.896 mW (+1.2%) | at most 2% above | yes |
| Mean clock arrival, SS, ideal edge (BUFx4 driver) | 365.0 ps (394.0) | 366.8 ps (393.9) | within 10 ps | yes |
| Mean clock arrival, FF, ideal edge (BUFx4 driver) | 195.4 ps (205.0) | 195.8 ps (205.5) | within 10 ps | yes |
| Registers on port paths from the mean | 22.6 ps | 22.5 ps | at most 30 ps | yes |
| Idle over full load | 5.6% | 5.7% | at most 15% | yes |
| One lane over full load | 28.2% | 28.4% | at most 40% | yes |
| `cell_area_um2` (spares included) | 8,174.8 | 8,243.7 | -- | |
| Clock skew, core_clk | 36.8 ps | 34.7 ps | no bar | |
| Placed cells | 40,867 | 41,544 | no bar | |

- **Spare cells.** 42 groups of 14 cells: an `SDFHx1` scan flop, two
  `INVx1`, two `NAND2x1`, two `NOR2x1`, an `AND2x2`, an `AOI21x1`, an
  `OAI22x1`, an `XOR2x2`, a `BUFx4` and a `TIEHIx1` and `TIELOx1`, in two
  rows of 2.9 um. They are placed and fixed in the floorplan, after the pins,
  on a staggered grid found from the rows, the macro keep-outs and the unit
  columns, with seven groups added where the grid left a spot out of reach:
  3 in the register file's column, 8, 8, 6 and 7 in the lanes' and 10 in the
  centre. NAND and AND inputs are tied high, all other inputs low, through the
  group's own tie cells, and every output is open. Each spare flop is clocked
  from a gated branch of its column's unit that is closed at idle (the lane
  configuration gates, the slice header gate, the configuration register
  gate), and is on no scan chain. Repair neither uses nor resizes them.
- **Spare map.** `views/griselinia_cs_spares.csv`, built from the final DEF by
  the spare check and compared by sign-off, gives each spare cell's group,
  master, place, orientation and, for a flop, its clock net.
- **Decap fill.** The fill puts the kit's decap cells, largest first, into
  every gap that takes one, then fillers, both in each flavour: 35,714 decaps
  (7,902.1 um2) and 21,070 fillers. Sign-off's DRC and LVS pass with them.
  Their leakage is not modelled, since the kit's Liberty has no decap cell.
- **Clock tree.** A BUFx4 of the free-running tree that only drives another
  tree buffer next to it is a delay pad at the full clock rate; 11 such pads
  are BUFx2, with half the internal energy, and 6 in front of port registers
  keep their cell, so the port budgets keep their reference.
- **Checks.** `make own-spares` proves kinds, ties, open outputs, clock nets,
  reach and area share on the final DEF, and is among the own checks; `make
  cell-kinds` has a spare kind inside the standard-cell total and counts
  decaps apart; the chain checks show every spare flop on no chain.

The mean clock arrival moved by less than 10 ps at every corner, so release
1.3 has no interface change: the pins, the abstract and the port budgets are
those of release 1.2.

Sign-off's `cell_area_um2` (8,243.71 um2) counts the spares and leaves the
decaps out, as `make cell-kinds` does. The idle figure meets its bar (0.845
mW) by 2.6 uW. It rests on the root tree's delay pads, without which the
spare groups' change to the placement cost 0.021 mW at idle (trials e and j
of `runs/12_spares_and_decaps.rst`). The mean clock arrival stays within 2 ps
of release 1.2's.

## Changes of release 1.2 since release 1.1.1

Release 1.2 recovers power and area in the clock tree and hold repair, with
the RTL, the constraints, the testbench and the outline unchanged
(`runs/10_power_and_hold.rst`). The figures below are at TT on the final
netlist, in the testbench's power windows, and from the whole sign-off.

| Figure | Release 1.1.1 | Release 1.2 | Target | Met |
|---|---|---|---|---|
| Idle, standard cells | 1.097 mW | 0.828 mW (-24.5%) | at least 20% below | yes |
| Full load, standard cells | 15.326 mW | 14.726 mW (-3.9%) | at least 5% below | no |
| Cells added by hold repair | 2,078 | 916 | at most 1,000 | yes |
| Of those, on SRAM inputs | 1,079 | 45 | at most 100 | yes |
| `cell_area_um2` | 8,333.5 | 8,174.8 | below 8,333.5 | yes |
| Worst setup slack, SS | +28.2 ps | +39.3 ps | at least +20 ps | yes |
| Worst hold slack | +10.4 ps | +11.1 ps | at least +5 ps | yes |
| Idle over full load | 7.2% | 5.6% | at most 15% | yes |
| One lane over full load | 29.5% | 28.2% | at most 40% | yes |
| Registers on port paths from the mean | 17.8 ps | 22.6 ps | at most 30 ps | yes |
| Clock skew, core_clk | 28.9 ps | 36.8 ps | no bar | |
| Placed cells | 41,467 | 40,867 | no bar | |

- The SRAM port gates are hung up to two levels higher in their branch after
  the tree is built, so the SRAMs are clocked 35 to 80 ps ahead of the flops
  that drive their inputs and meet their 50 ps hold without buffers. The SRAM
  read paths gained about 50 ps of setup slack at SS.
- The tree is built of BUFx4 and BUFx8 with BUFx12f roots, in place of
  BUFx12f leaves and BUFx16f roots. The root tree draws 0.450 mW against
  0.587 mW.
- Hold repair may use the kit's delay cells, and the global-route round no
  longer pads ends that meet hold, since the ECO on extracted wires keeps its
  5 ps margin.
- The flow lists every cell that each step adds, and `make cell-kinds` sorts
  the final netlist's cells into kinds with their area and power.
- The hand-off set gains shift-mode Liberty models at SS and FF
  (`griselinia_cs_shift_SS.lib`, `_FF.lib`), with the arcs of `scan_en`, the
  scan inputs and the scan outputs. They are committed in `views/` and
  compared by sign-off.

**Interface change.** The mean clock arrival at the registers, from which
every port budget counts, is 365.0 ps at SS from an ideal edge at `clk`
(394.0 ps with the BUFx4 driver), against 354.0 ps (381.1 ps) in release
1.1.1. At FF it stays at 195.4 ps (205.0 ps with the driver, against 205.6
ps). A top balanced on release 1.1.1's figures must take the new SS figure.

**Target missed.** Full-load standard-cell power is 14.726 mW, 3.9% below
release 1.1.1's, against the target of 5% (14.560 mW). Flop internal power is
6.9 mW of it, which follows the flops and the clock gating of the frozen RTL.
Smaller tree buffers, slew aims, fewer repair buffers, threshold recovery,
RVT-only flops and placement density were each tried and gave no more; the
best figure of any trial was 14.714 mW.

Release 1.2 is commit f22e3ea. Its clean checkout gave `SIGNOFF PASS` in
`make signoff THREADS=8` (66 minutes) and in the `--release` run (51
minutes), recorded in `runs/11_release_1_2.rst`.

## Changes of release 1.1.1 since release 1.1

- `signoff/pending` lists `griselinia_cs:mutants:all` with a `tool:` reason:
  the check's 20-CPU-second proof limit against its help's "about a minute",
  and the times measured on both machines.
- `make compare-proof` proves with the project's equivalence tool that the
  update datapath with `pair_full[7]` held at 1 in its lower-limit compare
  (mutant 23) and the original replace each other in every output, and
  `make compare-proof-fails` shows the same proof finding the difference of
  bit 19. Both run in `make test`, and the first also among the own checks of
  `make signoff`.
- The testbench notes give each survivor's differing signal and the reason
  why no legal sequence shows it at a port, and the port comparison now
  covers the `accepted` run too.
- The RTL, the constraints, the layout, the testbench runs and the hand-off
  views are unchanged.

Mutant 23 (`pair_full[7]` stuck at 1 in the update datapath's lower-limit
compare) changes no output, because a 21-bit sum lies below -2^19 exactly
when its two top bits are 1 and 0.

Release 1.1.1 is commit 8d80800. On the AMD EPYC machine, a clean checkout of
it beside the locked limits gave `SIGNOFF PASS` in `make signoff THREADS=8`
(30 passed, every own check passing, 55 minutes) and in the `--release` run
(53 minutes), each with a note on the pending row, and the check proved
mutant 23 in 11.9 and 10.5 CPU seconds. A machine that cannot prove it within
20 CPU seconds would end `SIGNOFF OPEN` by the command's rule, which no run on
one has shown (`runs/09_release_1_1_1.rst`).

## Changes of release 1.1 since release 1.0

Release 1.0 ended `SIGNOFF OPEN` with the mutant check at 25 of 30 caught (26
needed). Release 1.1 adds one testbench run, `accepted`, which sends 65,538
empty slices and reads `ACCEPTED` and `RETIRED` across the carry between the
two halves of each counter. It catches mutant 17, the carry compare of
`ACCEPTED` off by one, and brings the mutant check to 26 of 30 where the
check proves mutant 23 equivalent within its limit. The RTL, the
constraints, the layout and the hand-off views are unchanged. The sign-off
configuration raises every tool time-out from 60 to 100 minutes
(`patience = 5`), because the new run takes 42 minutes from each start on the
final netlist.

Release 1.1 is commit 37170ce. Its clean checkout on the AMD EPYC machine gave
`SIGNOFF PASS` in `make signoff THREADS=8` (57 minutes) and in the
`--release` run (46 minutes), and a clean checkout of the same sources on a
2.00 GHz Xeon gave `SIGNOFF FAIL` on the mutant check. The records of both
runs (`runs/08_release_1_1.rst`) were committed after the release, in commit
7f00421. The `accepted` run takes 2,163,087 cycles, 60 s in RTL and about 42
minutes from each start on the final netlist, so the gate-level check takes
about 55 minutes in a whole sign-off, and a whole sign-off about an hour.
Release 1.0 is commit 40bd5b3 (`runs/07_closing_run.rst`).

## Contents

- RTL, testbench, reference model and generated vectors
- Constraints of the functional and shift modes
- Layout scripts from synthesis to GDS, and the sign-off configuration
- The committed LEF abstract, Liberty models of both modes at SS and FF and the spare map in `views/`
- ECO 1: its patches in `eco/eco1/`, with the metal change's stage scripts that run at commit 9f65bfc, release 1.4's settings, its sign-off configuration, and the committed abstract, Liberty models and spare map of release 1.4 in `views/eco1/`
- The 1,200 MHz grade: its settings, its sign-off configuration and locked limits, and the committed abstract, Liberty models and spare map of release 1.5 in `views/g1200/`
- The three-lane derivative: its patches and checks in `derivative/3lane/`, its settings, its sign-off configuration and locked limits, and the committed abstract, Liberty models and spare map of release 1.6 in `views/3lane/`
- Datasheet, specification, integration notes and flow run records in `doc/`
  and `runs/`

## Hand-off views

`make views` rebuilds the layout of release 1.3 if needed and writes its
hand-off set into `build/flow/views/`, and `make views-check` reads it back.
`make eco1-views` writes release 1.4's set, with the same files, into
`build/eco1/flow/views/` from release 1.4's final layout, and `make
eco1-own-checks` reads it back among the own checks. `make g1200-views`
writes release 1.5's set into `build/g1200/flow/views/`, with constraints at
833 ps, and `make g1200-own-checks` reads it back in a clean environment.
`make 3lane-views` writes release 1.6's set into `build/3lane/flow/views/`,
and `make 3lane-own-checks` reads it back in the same way.

| File | Contents |
|---|---|
| `griselinia_cs.gds` | Layout, SRAMs as empty abstracts |
| `griselinia_cs.lef` | Abstract: pins, M1 to M7 blocked, supply straps on M8 and M9 |
| `griselinia_cs.v` | Final netlist |
| `griselinia_cs_SS.lib`, `griselinia_cs_FF.lib` | Timing models, functional mode |
| `griselinia_cs_shift_SS.lib`, `griselinia_cs_shift_FF.lib` | Timing models, shift mode, with the arcs of `scan_en` and the scan ports |
| `griselinia_cs_{SS,TT,FF}.spef` | Parasitics, one RC set for every corner |
| `griselinia_cs_{func,shift}_{SS,FF}.sdc` | Constraints of each mode at each corner, without the sign-off script |
| `griselinia_cs_spares.csv` | Spare map: every spare cell's group, master, lower-left corner, orientation and the flops' clock nets |

## Known limits

- A whole sign-off takes about an hour, most of it the gate-level
  simulation of the `counters` run, which carries the accepted-slice carry
  and needs about 45 minutes from each start on the final netlist. `make
  signoff` runs it for each of the four configurations.
- The mutant check stops each proof at 20 CPU seconds. Main mutant 23 (the
  derivative's 20) changes no output, and the check proves it in 3 to 18 CPU
  s on this machine, but not always on a loaded one: in the whole sign-off of
  release 1.3's layout of release 1.7 (flow run 14), beside flows and own
  checks, it was stopped at the limit and the draw ended at 25 of 30 (`SIGNOFF
  OPEN`), and the mutant check alone then proved it in 3.1 s (26 of 30). The
  pending row and the stand-in proof cover it in every configuration.
- The other survivors of the main draw (11, 14, 16 and 24) and one of the
  control draw (103) change no output in any cycle of the earlier runs; the
  comparison was not repeated over the `stall` run.
- The SRAM views are typical only, so SRAM timing carries a 10% derate and
  the SRAM power, the full-load power and the static drop are estimates.
- Release 1.3's own targets against release 1.2 are missed in its layout of
  release 1.7: idle standard-cell power 0.856 mW (+3.4%, bar +2%) and full
  load 15.050 mW (+2.2%, bar +2%). The mean clock arrival from an ideal edge,
  351.7 ps at SS, is 13.3 ps earlier than release 1.2's and 15.1 ps earlier
  than release 1.3's, so a top balanced on release 1.3 must take the figure
  of the integration notes, section 2. These were not tried again on the
  fixed RTL.
- Full-load standard-cell power, a target of release 1.2, was to fall 5%
  below release 1.1.1's (14.560 mW); it is 15.050 mW in release 1.3's
  function and was 14.896 mW in release 1.3.
- Release 1.3's function has 752 hold cells, 100 of them on SRAM inputs (its
  bar is 100), 345 on scan links and 247 on paths from the ports, whose
  minimum input delay of 0 counts from the mean clock arrival.
- Decap leakage is in no power figure.
- The locked `cells` setting (108,000) is a bound on synthesis, not the
  planned size. With the size check's ratio of 1.5 it allows 162,000
  synthesized logic cells, three times the planned 54,000.
- Under the project's simulator the locked testbench's `reset` run fails on
  release 1.3's RTL as well as on ECO 1's, because its reset operation drops
  the register request valids at the clock edge itself. Verilator, which
  sign-off uses, passes it. The line is listed and marked in both cross-run
  lists.
- The twelve testbench runs take 53 to 80 s against the bench's aim of 40 s.
  Sign-off notes this and does not fail on it.
- The scan chains' inversion parity follows the layout and is given in the
  integration notes for each layout.
- The derivative's mutant draw has four survivors (10, 11, 21 and 28) and one
  in control (102); no test was added for them.
- The spare check reads the spare rows from `flow/settings.tcl` by text for
  every configuration. None changes them, but a configuration that did so in
  its own settings would not be seen.
- The views check lists differing implant layers in an order that can
  change between runs.
- CI took 29.5 minutes on the release's commit, beside a whole sign-off and
  at low priority, over its aim of 20 minutes; release 1.4's flow through
  placement is new in it.
