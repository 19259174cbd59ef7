# Griselinia-CS

Griselinia-CS is the three-plane charge solver of a liquid-argon TPC readout
ASIC. For one time slice of one detector region it takes the charge measured on
32 wire groups of each of the U, V and W planes and the candidate crossings of
those groups, and finds the non-negative charge at each crossing by
L1-regularized least squares, run as 1 to 16 projected gradient iterations.
Four region lanes solve four slices at once. Slices arrive on a 64-bit
AXI4-Stream on the south edge, results leave on a 64-bit AXI4-Stream on the
north edge, and an AXI4-Lite port on the west edge holds the configuration.
The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps) with six SRAM
macros, and the ASIC carries eight copies. A 1,200 MHz speed grade (833 ps)
of the same function fits the same outline and pins.

![Routed layout](doc/img/routed.png)

The picture shows the routed block of flow run 9 (314.9 x 62.6 um), the base
layers of releases 1.3 and 1.4: lane SRAMs along the north edge, the two
staging SRAMs on the south edge either side of the slice input pins, and the
four lanes, two on each side of the ingest and packer. The 42 spare groups,
the decap fill and the 183 um of ECO 1 wiring are too small to see at this
scale; the spare maps give the groups' places.

**Where the block stands.** Release 1.5 is the 1,200 MHz speed grade:
release 1.4's RTL, unchanged, laid out in full at 833 ps in release 1.3's
outline, behind its pins and under its M8 and M9 straps, for a derivative
ASIC that clocks its core at 1,200 MHz (`runs/16_grade_1200.rst`). Its
configuration is `griselinia_cs_1200`, and `make g1200-TARGET` builds any
flow target of it in `build/g1200` with the grade's settings
(`flow/settings_1200.tcl`). The first layout (run G1) met 833 ps at once but
clocked the configuration stage 31.6 ps before the mean in shift mode; the
closing layout (run G3) pads that early clock leaf with a BUFx4. Its whole
sign-off with `--record` gave `SIGNOFF PASS` (30 passed) with +31.9 ps setup
at SS, +12.5 ps hold at FF and 18.5 ps port-register skew, and its abstract
equals release 1.3's byte for byte. Releases 1.3 and 1.4 rebuild byte for
byte from the changed scripts and keep signing off. A clean checkout of 9fd28be gave `SIGNOFF PASS` for all three
configurations in `make signoff THREADS=8` (30 passed for release 1.3, 31
for ECO 1 and 31 for the grade, every own check passing, 119 minutes) and
`SIGNOFF PASS` in the grade's `--release` run (31 passed, 35 minutes) (`runs/17_release_1_5.rst`).

Release 1.4 (commit 3887dc2) is release 1.3
with ECO 1, three changes of register behaviour made in metal on spare cells
of release 1.3's base layers: a write of 0 to `ITERATIONS` stores 16,
`CONTROL.clear` also clears `STATUS.malformed`, and `ID` reads version 0x02.
Release 1.3's RTL, constraints and flow scripts stay as committed, so make
rebuilds release 1.3 and then ECO 1 on its final database, from the patches
and stage scripts of `eco/eco1/` (`runs/14_eco_1.rst`). Five spare gates of
two groups carry the change, no cell was added, removed, moved or resized,
16 nets were routed again and 11 masks changed (M1 to M6, V1 to V5). Both
the patched and the final netlist are proved equivalent to the patched RTL.
The whole sign-off of the ECO's working build with `--record` gave `SIGNOFF
PASS` (30 passed), and a clean checkout of 3887dc2 gave `SIGNOFF PASS` for
both configurations in `make signoff` (30 passed for release 1.3, 31 for
ECO 1, every own check passing on both layouts) and in
the `--release` run of each (`runs/15_release_1_4.rst`). Every target of release 1.4 and of the specification is met. The
full-load target of release 1.2 stays missed as it was: full-load
standard-cell power fell 3.9% from release 1.1.1's, against 5% asked. The
mutant check stops each proof at 20 CPU seconds, and the proof that mutant 23
changes no output took 27 CPU seconds on a 2.00 GHz Xeon. On the AMD EPYC
machine of 15 cores used here it took 9.5 to 12.1 CPU seconds in the record and
clean-checkout runs of release 1.4, and 16.0 and 17.9 in CI run beside a
whole sign-off. That limit is listed in
`signoff/pending`, for both configurations, as a fault of the sign-off
command (`tool:`), and an own proof stands in for it (`make compare-proof`,
in `make test`). A machine whose check decides mutant 23 in time gives
`SIGNOFF PASS`, with a note on the row; by the command's rule for pending
rows a slower one gives `SIGNOFF OPEN`. Where the locked limits are not
beside the checkout, as in CI, `lock` is N/A and one check fewer is counted.
The RTL of release 1.3 is frozen at commit ffa8644 (outline 314.928 x 62.640
um, 35,803 cells at synthesis).

## Targets and results

The release 1.3 column comes from the whole sign-off of flow run 9 with
`--record` and the project's own checks on the same layout, from the sources
of commit 6dcacec (`runs/12_spares_and_decaps.rst`). The release 1.4 column
comes from the whole sign-off of ECO 1's working build with `--record`
(commit 3887dc2 holds its figures in `runs/signoff.csv`) and the own checks on
the ECO layout (`runs/14_eco_1.rst`). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Setup at SS with 5% OCV, 28 ps uncertainty | 941 ps, at least +20 ps kept | +48.4 ps worst slack | +48.4 ps |
| Hold at SS and FF, both modes, 8 ps uncertainty | at least +5 ps kept | +11.8 ps worst slack (FF) | +11.8 ps (FF) |
| Port budgets, skew at port registers | 30 ps of the mean arrival | 22.5 ps (clock skew 34.7 ps) | 22.5 ps (34.7 ps) |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,854 | 3,854 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 | 963 x 4 = 3,852 |
| Outline | 5:1, 52% start utilization, at most 19,727.1 um2 | 314.928 x 62.640 um (5.03:1, 19,727.1 um2), 51.9% at start, 55.0% final | the same |
| Signal routing | M1 to M7, M8 and M9 for power | M2 to M7 used, 0 router violations, 0 DRC markers | the same, 311,197 um of wire (+101 um) |
| Static IR drop (SRAMs at 1.5 and 2.5 mW added) | at most 3% per rail | 1.56% (10.9 mV) (estimate) | 1.56% (10.9 mV) (estimate) |
| SLVT share | at most 35% | 0% | 0% |
| Idle power, typical corner | at most 15% of full load | 5.7% | 5.7% |
| One lane of four busy | at most 40% of full load | 28.4% | 28.4% |
| Flops behind clock gates | at least 90% | 99.5% (of 14,534, the 42 spare flops among them) | 99.5% (of 14,534) |
| Cells (planned estimate about 54,000) | no bar | 35,803 synthesized, 41,544 placed | 35,785 in the resynthesized reference, 41,544 placed |
| Coverage | 90% of lines and branches | 98.9% and 98.6% | 98.9% and 98.6% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 where mutant 23's proof ends within the check's limit; 25 of 30 where it does not | 26 of 30, 19 of 20 (mutant 23 proved in 12.1 CPU s) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed with `--record`, run 9; 30 passed from the clean checkout of 7bab1da, AMD EPYC) | SIGNOFF PASS (30 passed with `--record`; 31 passed from the clean checkout of 3887dc2, AMD EPYC) |
| Release | `--release` passes | passes (30 passed, clean checkout of 7bab1da, AMD EPYC) | passes (30 passed for release 1.3 and 31 for ECO 1, clean checkout of 3887dc2, AMD EPYC) |

The idle and one-lane ratios count standard cells only, with the SRAMs apart,
over the testbench's full-load window, in which all four lanes are busy. The
power record (`runs/06_power.rst`) breaks each workload of run 9 down by
unit.

**Release 1.5 targets** (the 1,200 MHz grade, run G3), beside release 1.4,
each from its own run: the whole sign-off with `--record` for timing, skew,
drop, area and the frozen slot, the own checks (power at TT with the bench at
833 ps, SLVT, gated share, spares, abstract, floorplan) and `make cell-kinds`
for hold cells.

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

**Release 1.4 targets**, against release 1.3, each from its own run:
sign-off with `--record` for timing, the frozen layers and the ECO's goals,
the own power check at TT with the patched testbench for power, and `make
eco1-final` for nets and masks.

| Figure | Release 1.3 | Release 1.4 | Target | Met |
|---|---|---|---|---|
| `frozen`: base layers, pins, pin order, outline, ports, clock tree, M8, M9, V7, V8 | -- | 0 changes in each | unchanged against release 1.3's final database | yes |
| Cells added, removed, resized, moved | -- | 0, 0, 0, 0 | 0 each | yes |
| Setup at SS | +48.4 ps | +48.4 ps | at least +20 ps | yes |
| Hold | +11.8 ps | +11.8 ps | at least +5 ps | yes |
| Idle, standard cells, TT | 0.842001 mW | 0.842123 mW (+0.01%) | within 1% | yes |
| Full load, standard cells, TT | 14.89595 mW | 14.89607 mW (+0.001%) | within 1% | yes |
| Nets rerouted | -- | 16 | at most 16, the nets that the ECO script changes | yes |
| Masks changed | -- | 11: M1 to M6 and V1 to V5 | stated | |
| Spare cells used | -- | 5 of 588 (2 NAND2, AND2, NOR2, INV), in groups 01 and 02 on the west edge | -- | |

The LEF abstract equals release 1.3's, and the timing models moved by at
most 0.88 ps at SS and 0.36 ps at FF. The free spares still reach every logic
cell within 25.08 um (NAND2) and 23.14 um (every other kind); on the ECO
layout that reach is reported and not held to 25 um.

**Release 1.3 targets**, against release 1.2, each from its own run: sign-off
for timing, area and clock arrival, the own power check at TT and `make
cell-kinds` for power and kinds, `make own-spares` for the spares.

| Figure | Release 1.2 | Release 1.3 (run 9) | Target | Met |
|---|---|---|---|---|
| Spare area | -- | 63.07 um2, 0.77% of 8,243.71 um2 | 0.5% to 2% of the standard-cell area | yes |
| Reach | -- | farthest logic cell 23.14 um from a spare of its kind | every logic cell within 25 um of a spare of each kind | yes |
| Setup at SS | +39.3 ps | +48.4 ps | at least +20 ps | yes |
| Hold | +11.1 ps | +11.8 ps | at least +5 ps | yes |
| Cells added by hold repair | 916 | 906 | at most 1,000 | yes |
| Of those, on SRAM inputs | 45 | 0 | at most 100 | yes |
| Standard-cell area less the spares | 8,174.8 um2 | 8,180.6 um2 (+0.07%) | at most 1% above | yes |
| Idle, standard cells | 0.828 mW | 0.842 mW (+1.6%) | at most 2% above | yes |
| Full load, standard cells | 14.726 mW | 14.896 mW (+1.2%) | at most 2% above | yes |
| Mean clock arrival, SS (ideal edge; with BUFx4 driver) | 365.0 ps; 394.0 ps | 366.8 ps; 393.9 ps | within 10 ps | yes |
| Mean clock arrival, FF (ideal edge; with BUFx4 driver) | 195.4 ps; 205.0 ps | 195.8 ps; 205.5 ps | within 10 ps | yes |
| Decap cells | -- | 35,714 (7,902.1 um2), leakage not modelled | -- | |

Sign-off's `cell_area_um2` (8,243.71 um2) counts the spares and leaves the
decaps out, as `make cell-kinds` does. The idle figure meets its bar (0.845
mW) by 2.6 uW; it rests on the root tree's delay pads, without which the
spare groups' change to the placement cost 0.021 mW at idle (trials e and j
of `runs/12_spares_and_decaps.rst`).

## Closed and open

One item is pending: the mutant check's proof time limit, as a fault of the
sign-off command, in all three configurations. Every target of release 1.5,
release 1.4 and release 1.3 is met. One target of release
1.2 stays missed, as listed there: full-load standard-cell power was to fall
5% below release 1.1.1's (15.326 mW), to 14.560 mW; release 1.2 reached
14.726 mW (3.9%) and releases 1.3 and 1.4, with the spares, 14.896 mW
(2.8%). Flop
internal power is 6.9 mW of it and follows the flops and clock gating of the
frozen RTL; smaller tree buffers, slew aims, fewer repair buffers, threshold
recovery, RVT-only flops and placement density gave no more, and the best
trial reached 14.714 mW (`runs/10_power_and_hold.rst`).
Closed: timing in both modes at every corner, the clock and port-register
skew, the outline goal, routing, DRC and LVS with the decaps, static drop, the
power ratios, the release 1.3 targets (spare area and reach, hold cells,
area, idle and full-load power, clock arrival), the cell-count bar, coverage,
gate-level simulation, equivalence and the RTL match with the spares, the
hand-off views with the spare map, and the own checks (power ratios, gated
share, SLVT share, utilization, four-state, scan shift, spares, hand-off
read-back, and the stand-in proof of mutant 23). For release 1.4 also the
ECO's frozen layers and cell goals, the nets-rerouted bound, both equivalence
proofs of the ECO, the tests of the three changes and their cross-runs, and
the same own checks on the ECO layout. For release 1.5 also the frozen
slot against release 1.3, the abstract check, the floorplan check at the
frozen outline, the hand-off read-back at the grade's period in a clean
environment, and the own power check at 833 ps.

Known weaknesses of release 1.4: the twelve testbench runs take 51 to 57 s
in the sign-off bench check against its aim of 40 s (43 to 44 s at release
1.3), which sign-off notes without failing. Under the project's simulator
the locked testbench's `reset` run fails even on release 1.3's RTL, since its
reset operation drops the register request valids at the clock edge itself;
Verilator, which sign-off uses, passes it, and the line is listed in both
cross-run lists. On a loaded machine (a whole sign-off and CI side by side)
the check's proof of mutant 23 took 16.0 and 17.9 CPU s, close to its limit
of 20.

The mutant check was open at release 1.0 (25 of 30). The `accepted` run
catches mutant 17, the carry compare of `ACCEPTED` off by one, on the read
of 0x10000. The run sends 65,538 empty slices at one word per cycle and takes
2,163,087 cycles, 60 s in RTL and about 42 minutes from each start on the
final netlist. The gate-level check therefore takes about 55 minutes in a
whole sign-off, and a whole sign-off about an hour. Every tool time-out is
raised to 100 minutes (`patience = 5`) for it.

Mutant 23 (`pair_full[7]` stuck at 1 in the update datapath's lower-limit
compare) changes no output: a 21-bit sum lies below -2^19 exactly when its
two top bits are 1 and 0. The check counts it as proved only where its proof
ends within 20 CPU seconds, which its help gives as about a minute, so the
bar of 26 holds only on a fast enough machine. `make compare-proof` proves,
with the project's equivalence tool, that the module with that bit held at 1
and the original replace each other in every output, and `make
compare-proof-fails` shows the same proof finding the difference of bit 19.
The four survivors (11, 14, 16 and 25) change no port in any cycle of all
twelve runs, and the testbench notes give for each the signal that differs
and why no legal sequence shows it. The power and drop figures rest on the
SRAMs' typical-only views, so they are estimates.

## Releases

A release is named by its commit. Tags made on a work machine are not
carried with main.

Release 1.5 is commit 9fd28be. It is the 1,200 MHz speed grade of release
1.4: the same RTL, testbench and `ID`, laid out in full at 833 ps (register
clock 1,666 ps) in release 1.3's outline, with release 1.3's pins, pin order,
ports and M8 and M9 straps, and an abstract equal to release 1.3's. The
reset, phase and scan budgets follow the period (416.5 ps), the neighbours'
budgets stay absolute, and the mean clock arrival is 352.3 ps at SS and
185.8 ps at FF from an ideal edge. Its clean checkout gave `SIGNOFF PASS` for
all three configurations in `make signoff THREADS=8` (119 minutes) and
`SIGNOFF PASS` in the grade's `--release` run (31 passed, 35 minutes), recorded in `runs/17_release_1_5.rst`. The same checkout
rebuilds the final DEF and netlist of releases 1.3 and 1.4 byte for byte, and
their `--release` runs were not repeated there.

Release 1.4 is commit 3887dc2. It is release 1.3's layout with ECO 1, made
in metal on five spare gates: `ITERATIONS` stores 16 for a write of 0,
`CONTROL.clear` also clears `STATUS.malformed`, and `ID` reads version 0x02.
The base layers, pins, outline, constraints and abstract are those of release
1.3, and 11 masks change (M1 to M6, V1 to V5).
Its clean checkout gave `SIGNOFF PASS` for both configurations in `make
signoff THREADS=8` (76 minutes, release 1.3 and then ECO 1, every own check
passing) and in the `--release` run of each (35 and 34 minutes), recorded in
`runs/15_release_1_4.rst`. The same checkout rebuilds release 1.3's final
netlist byte for byte, so release 1.3 stays buildable and signed off.

Release 1.3 is commit 7bab1da. It adds 42 spare groups (a scan flop,
inverters, NAND, NOR, AND, AOI21, OAI22, XOR2, BUFx4 and tie cells in each)
and the kit's decap cells to the base layers of release 1.2, makes the root
tree's delay pads BUFx2 save in front of port registers, and adds the spare
map to the hand-off set. The RTL, the constraints, the testbench, the outline
and the pins are those of release 1.2, and the mean clock arrival stays within
2 ps of it. Its clean checkout gave `SIGNOFF PASS` in `make signoff THREADS=8` (41 minutes) and in the `--release` run (32 minutes), recorded in `runs/13_release_1_3.rst`. A worktree of f22e3ea rebuilt release 1.2's final netlist with the same checksum, so release 1.2 stays buildable from its commit.

Release 1.2 is commit f22e3ea. It recovers power and area in the clock tree
and hold repair, adds shift-mode timing models to the hand-off set and moves
the mean clock arrival at SS from 354.0 to 365.0 ps, an interface change that
the integration notes and `RELEASE.md` give. The RTL, the constraints, the
testbench and the outline are those of release 1.1.1. Its clean checkout gave
`SIGNOFF PASS` in `make signoff THREADS=8` (66 minutes) and in the
`--release` run (51 minutes), recorded in `runs/11_release_1_2.rst`.

Release 1.1.1 is commit 8d80800. It adds to release 1.1 the pending row of
the mutant check's proof limit, the stand-in proof of mutant 23 in `make
test` and the own checks, and the survivor notes of the testbench, with no
RTL, constraint, layout or testbench-run change. On the AMD EPYC machine, a
clean checkout of 8d80800 beside the locked limits gave `SIGNOFF PASS` in
`make signoff THREADS=8` (30 passed, every own check passing, 55 minutes)
and in the `--release` run (53 minutes), each with a note on the pending row;
the check proved mutant 23 in 11.9 and 10.5 CPU seconds. A machine that
cannot prove it within 20 CPU seconds would end `SIGNOFF OPEN` by the
command's rule; no run on one has shown it. The record is
`runs/09_release_1_1_1.rst`.

Release 1.1 is commit 37170ce. Its clean checkout on the AMD EPYC machine was
signed off (see above); a clean checkout of the same sources on a 2.00 GHz
Xeon gave `SIGNOFF FAIL` on the mutant check. It differs from release 1.0 by
the `accepted` testbench run and the longer time-outs, with no RTL,
constraint or layout change. `RELEASE.md` lists what the release holds, where
make puts the hand-off views and its known limits. From the clean checkout,
`make signoff THREADS=8` took 57 minutes and the `--release` run 46 minutes.
The records of both runs (`runs/08_release_1_1.rst`) were committed after it,
in commit 7f00421.

Release 1.0 is commit 40bd5b3. Its clean checkout gave `SIGNOFF OPEN` (28
passed, mutants open), and its `--release` run failed on the mutant check
alone (`runs/07_closing_run.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM behavioural models |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact Python reference model and the vector generator |
| `tests/` | Generated vectors (`tests/cases/`), model tests, harnesses of the own checks |
| `constraints/` | One SDC for each mode (`func`, `shift`) |
| `flow/` | Tcl for each layout stage |
| `scripts/` | Python analysis and the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface datasheet, integration notes, review findings |
| `eco/` | ECO 1: the patches of the RTL, model and testbench, the stage scripts on release 1.3's final database, and the cross-runs of both testbenches |
| `runs/` | Table of flow runs and a record of each run that decided something |
| `views/` | Hand-off LEF abstract, Liberty models and spare map of release 1.3, generated by `make committed-views` from the final layout; `views/eco1/` holds those of release 1.4, from `make eco1-committed-views`, and `views/g1200/` those of the 1,200 MHz grade, from `make g1200-committed-views` |

## Building and testing

The test command is

    make test

It runs the model tests, the testbench, coverage and mutants under the sign-off
command, for release 1.3 and for the patched copy of ECO 1, the model tests of
the patched copy, each release's testbench on the other release's RTL against
the committed lists of error lines, the stand-in proof of mutant 23 and its
failing case, and the flow through placement with its checks for release 1.3
and for the 1,200 MHz grade, in about 14 minutes (832 s from a clean
checkout of commit 9fd28be on 15 cores, beside a whole `make signoff`):
constraints that match nothing, unconstrained endpoints, illegal macros and
unconnected supplies, equivalence of the stitched netlist to the RTL, the
floorplan and scan targets (for the grade at the frozen outline, with its
pins against release 1.3's abstract), and the sign-off command's early run.
The grade's flow needs release 1.3's final DEF, so CI builds release 1.3 to
the end of the flow.
`make place` builds the placed design, `make final` the routed GDS, and `make
signoff` rebuilds everything from a clean checkout, release 1.3, ECO 1 and
the 1,200 MHz grade, and runs the whole sign-off and the project's own checks
on all three layouts. `make g1200-TARGET` runs a flow target for the grade
(`g1200-final`, `g1200-views`, `g1200-own-checks`), and `make setup-classes`
sorts the near-critical setup endpoints by path class.
`make views` writes the hand-off set (GDS, netlist, LEF abstract, Liberty
models of both modes at SS and FF, SPEF at each corner, constraints of both
modes at SS and FF, spare map) into `build/flow/views/`, and `make
views-check` reads it back. `make eco1-final` runs ECO 1 (patched copy,
synthesis, spare stage, both equivalence proofs, routing, finish and GDS into
`build/eco1/flow/`), `make eco1-views` writes its hand-off set into
`build/eco1/flow/views/`, and `make eco1-own-checks` runs the own checks on
its layout. `make own-spares` checks the spare groups on the final DEF. `make
hold-causes` sorts the hold misses and buffers by kind, `make power-record`
breaks power down by unit, and `make cell-kinds` sorts the final netlist's
cells into kinds with their area and power.

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD and KLayout, and the four team tools listed in `tools/README.rst`,
where their versions and the steps that each runs are given. Build output goes
to `build/`.
