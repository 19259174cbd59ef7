# Griselinia-CS

Griselinia-CS is the three-plane charge solver of a liquid-argon TPC readout
ASIC. For one time slice of one detector region it takes the charge on 32 wire
groups of each of the U, V and W planes and their candidate crossings, and
finds the non-negative charge at each crossing by L1-regularized least
squares, run as 1 to 16 projected gradient iterations. Four region lanes solve
four slices at once. Slices arrive on a 64-bit AXI4-Stream (south edge),
results leave on another (north edge), and AXI4-Lite (west edge) holds the
configuration. The block is hardened flat in ASAP7 at 1.0625 GHz (941 ps) with
six SRAM macros, and the ASIC carries eight copies. A 1,200 MHz grade (833 ps)
fits the same outline and pins, and a three-lane derivative with five SRAM
macros lies in a smaller strip of its own.

![Routed layout](doc/img/routed.png)

Release 1.3's routed block (run 9, 314.9 x 62.6 um): lane SRAMs north, staging
SRAMs south beside the slice pins, two lanes each side of the ingest and packer.

## 1 Targets and results

The table gives the specification's targets at SS, 0.63 V, 100 C, 5% OCV (hold
at FF too) and power at TT. Each column is its run's whole sign-off with
`--record` (run 9 from commit 6dcacec, E1 and D3 from working builds) and own
checks, with clean checkouts on an AMD EPYC machine of 15 cores. Power ratios
count standard cells over the full-load window, in which every lane is busy.
Figures resting on typical-only SRAM views are estimates, and `RELEASE.md`
gives each release's own targets.

| Figure | Target | Release 1.3 (`griselinia_cs`), run 9 | Release 1.4 (`griselinia_cs_eco1`), run E1 | Release 1.5 (`griselinia_cs_1200`), run G3 | Release 1.6 (`griselinia_cs_3lane`), run D3 |
|---|---|---|---|---|---|
| Setup at SS, 28 ps uncertainty | at least +20 ps kept at 941 ps (grade: at least 0 at 833 ps) | +48.4 ps | +48.4 ps | +31.9 ps | +66.8 ps |
| Hold at SS and FF, both modes, 8 ps uncertainty | at least +5 ps kept (grade: at least 0) | +11.8 ps (FF), 906 hold cells, none on SRAM inputs | +11.8 ps (FF) | +12.5 ps (FF), 780 hold cells, 65 on SRAM inputs | +11.9 ps (FF), 636 hold cells, none on SRAM inputs |
| Port budgets, skew at port registers | at most 30 ps of the mean arrival | 22.5 ps (clock skew 34.7 ps) | 22.5 ps (34.7 ps) | 18.5 ps (shift), 8.0 ps functional | 21.3 ps (shift), 11.9 ps functional; mean arrival 363.3 ps SS, 188.4 ps FF |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,854 | 3,854 | 3,854 | 3,854 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 | 963 x 4 = 3,852 | 963 x 4 = 3,852 | 1,284 x 3 = 3,852 (827,500 slices per second) |
| Outline | 5:1, 52% start utilization, at most 19,727.1 um2 (derivative: at most 17,000 um2) | 314.928 x 62.640 um (5.03:1, 19,727.1 um2), 52.2% at start, 55.0% final | the same | the same outline, 52.5% at start | 287.712 x 56.160 um (5.12:1, 16,157.9 um2), 52.3% at start, 55.0% final |
| Signal routing | M1 to M7, M8 and M9 for power | M2 to M7 used, 0 router violations, 0 DRC markers | the same, 311,197 um of wire (+101 um) | 0 DRC markers, 311,285 um of wire | 0 DRC markers, 250,203 um of wire |
| Static IR drop (SRAMs at 1.5 and 2.5 mW, grade at 1.70 and 2.85 mW) | at most 3% per rail | 1.56% (10.9 mV) (estimate) | 1.56% (10.9 mV) (estimate) | 1.42% VDD, 1.76% VSS (estimate) | 1.61% VDD, 1.17% VSS (estimate) |
| SLVT share | at most 35% of cells | 0% | 0% | 0% | 0% |
| Idle, standard cells | at most 15% of full load | 5.7% | 5.7% | 5.6% | 7.0% |
| One lane busy (derivative: one of three) | at most 40% of full load | 28.4% | 28.4% | 27.6% | 36.8%, every lane gate open over the full-load window |
| Full-load standard-cell power | grade: at most 18.5 mW, derivative: at most 11.92 mW | 14.896 mW | 14.896 mW | 17.212 mW | 11.151 mW |
| Standard-cell area | grade: at most 9,070 um2, derivative: at most 6,760 um2 | 8,243.7 um2 | 8,243.7 um2 | 8,341.8 um2 | 6,573.5 um2 |
| Flops behind clock gates | at least 90% | 99.5% (of 14,534, the 42 spare flops among them) | 99.5% (of 14,534) | 99.5% | 99.4% (of 11,577) |
| Spares | 0.5% to 2% of the area, every logic cell within 25 um of each kind | 0.77%, 23.14 um | 5 of 588 used, free NAND2 within 25.08 um (reported only) | 0.76%, 22.63 um | 0.89%, 22.25 um |
| Cells (planned estimate about 54,000) | no bar | 35,803 synthesized, 41,544 placed | 35,785 in the resynthesized reference, 41,544 placed | 36,605 synthesized, 41,981 placed | 28,645 synthesized, 33,106 placed (planned 42,000) |
| Coverage | 90% of lines and branches | 98.9% and 98.6% | 98.9% and 98.6% | passed in sign-off | 98.9% and 98.1% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 where mutant 23's proof ends within the check's limit, 25 of 30 where it does not | 26 of 30, 19 of 20 (mutant 23 proved in 12.1 CPU s) | passed (mutant 23 proved in 10.3 CPU s) | 26 of 30, 19 of 20 (its mutant 20, the same change, proved in 11.2 CPU s) |
| Sign-off, `--release` run | `SIGNOFF PASS` | 29 passed with `--record`, 30 from the clean checkout of 7bab1da and in its `--release` run | 30 passed with `--record`, 31 from the clean checkout of 3887dc2 and in its `--release` run (30 for release 1.3) | 30 passed with `--record`, 31 from the clean checkout of 9fd28be and in its `--release` run | 29 passed with `--record`, 30 from the clean checkout of 9f65bfc and in its `--release` run |

## 2 Closed and open

Releases 1.3, 1.4, 1.5 and 1.6 are signed off and meet every target of the
specification and of their own. A clean checkout of
9f65bfc (release 1.6) gave `SIGNOFF PASS` for all four in `make signoff`
(`runs/19_release_1_6.rst`).

- Closed: timing in both modes at every corner, skew, outline, routing, DRC and
  LVS, drop, power ratios, coverage, gate-level simulation, equivalence, views
  and every own check, with ECO 1's frozen layers, cell and net goals and
  cross-runs, the grade's frozen slot, abstract and checks at 833 ps, and the
  derivative's outline, floorplan, testbench patch with its three checks,
  lane-aware checks and every lane busy over the full-load window.
- Pending: the mutant check's proof time limit, a fault of the sign-off
  command, in all four configurations (section 5). On a loaded machine the
  proof of mutant 23 took 16.0 and 17.9 CPU s, close to the limit of 20.
- Release 1.2's target of full-load power 5% below release 1.1.1's (14.560 mW)
  stays missed at 14.896 mW in releases 1.3 and 1.4 (best trial 14.714 mW).
- Release 1.3's idle power meets its bar (0.845 mW) by 2.6 uW.
- The twelve testbench runs take 40 to 57 s against the bench's aim of 40 s.
- Under the project's simulator the locked testbench's `reset` run fails on
  every RTL (a race at the clock edge); Verilator, which sign-off uses, passes
  it, and the cross-run lists hold the line.
- The four mutant survivors (11, 14, 16 and 25) change no port in any cycle of
  the twelve runs, and the testbench notes give the reason for each.
- After ECO 1 the free NAND2 spares reach within 25.08 um (rule 25 um).
- The grade's 65 hold cells on SRAM inputs are traced to its one level deeper
  root tree (`runs/16_grade_1200.rst`, section 7); the layout is kept.
- The derivative's draw has survivors 9, 10, 21 and 29 (29 new to it) and
  102 in control; the testbench stays locked, so no test was added.
- The spare check reads the spare rows from `flow/settings.tcl` by text, and
  the views check lists differing implant layers in an order that can change
  between runs.
- Power and drop rest on the SRAMs' typical-only views and are estimates.

## 3 Releases

A release is named by its commit, since tags made on a work machine are not
carried with main. The table lists each release with its records in `runs/`.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.6 | 9f65bfc | Three-lane derivative of release 1.4 in a strip of its own (`griselinia_cs_3lane`) | `18_three_lane.rst`, `19_release_1_6.rst` |
| 1.5 | 9fd28be | 1,200 MHz grade of release 1.4 at 833 ps in release 1.3's slot, pins and abstract | `16_grade_1200.rst`, `17_release_1_5.rst` |
| 1.4 | 3887dc2 | Release 1.3 with ECO 1 in metal on five spare gates (`ITERATIONS`, `CONTROL.clear`, `ID` 0x02) | `14_eco_1.rst`, `15_release_1_4.rst` |
| 1.3 | 7bab1da | Release 1.2 (RTL frozen at ffa8644) with 42 spare groups, decap fill and BUFx2 root-tree pads | `12_spares_and_decaps.rst`, `13_release_1_3.rst` |
| 1.2 | f22e3ea | Clock tree and hold repair power and area, shift-mode timing models, SS clock arrival 365.0 ps | `10_power_and_hold.rst`, `11_release_1_2.rst` |
| 1.1.1 | 8d80800 | Pending row of the mutant check's proof limit and the stand-in proof of mutant 23 | `09_release_1_1_1.rst` |
| 1.1 | 37170ce | The `accepted` testbench run and 100-minute time-outs | `08_release_1_1.rst` |
| 1.0 | 40bd5b3 | First sign-off, `SIGNOFF OPEN` on the mutant check | `07_closing_run.rst` |

## 4 Building and testing

The test command, which CI runs, is

    make test

It takes about 16 minutes (950 s from a clean checkout of commit 93791c1 on 15
cores, beside a whole `make signoff`). It runs the model tests, the testbench, coverage and
mutants of release 1.3 and ECO 1, the derivative's design and bench checks
(its coverage and mutants, which took CI over 20 minutes, run in `make
signoff`), each release's testbench on
the other's RTL, the derivative's three testbench-patch checks, the stand-in
proof of mutant 23 with its failing case, and the flow through placement, with
its checks and the early sign-off run, for release 1.3, the grade, which needs
release 1.3's final DEF, and the derivative.

`make signoff` rebuilds release 1.3, ECO 1, the grade and the derivative from
a clean checkout to GDS and runs the whole sign-off and the own checks on each
layout, in 158 minutes with `THREADS=8` from the clean checkout of 9f65bfc. `make final` and `make views` build release 1.3's
routed GDS and hand-off set, and the `eco1-`, `g1200-` and `3lane-` targets do
the same for ECO 1, the grade and the derivative in folders of their own.

## 5 Tools

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and the four team tools of `tools/README.rst`. Build output
goes to `build/`.

A configuration is signed off only when `signoff` ends `SIGNOFF PASS`.
`signoff/pending` lists the mutant check's proof limit of 20 CPU s (its help
gives about a minute) as a fault of the command (`tool:`) for all four
configurations. Mutant 23 (the derivative's 20, `pair_full[7]` stuck at 1)
changes no output; its proof took 27 CPU s on a 2.00 GHz Xeon and 9.5 to 13.0
on the AMD EPYC machine, and `make compare-proof` (failing case
`compare-proof-fails`) stands in for it. A slower machine gives `SIGNOFF
OPEN`. Without the locked limits, as in CI, `lock` is N/A.

## 6 Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM behavioural models in `rtl/macros/` |
| `tb/`, `model/` | Self-checking top-level testbench, and the bit-exact Python reference model with the vector generator |
| `tests/` | Generated vectors (`tests/cases/`), model tests, harnesses of the own checks |
| `constraints/` | One SDC for each mode (`func`, `shift`) |
| `flow/` | Tcl for each layout stage, with the settings of the grade (`settings_1200.tcl`) and of the derivative (`settings_3lane.tcl`) |
| `scripts/` | Python analysis and the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface datasheet, integration notes, review findings |
| `eco/` | ECO 1: patches of the RTL, model and testbench, the stage scripts on release 1.3's final database, and the cross-runs of both testbenches |
| `derivative/` | The three-lane derivative's patches, which make applies to a copy of ECO 1's patched sources |
| `runs/` | Table of flow runs and a record of each run that decided something |
| `views/` | Committed LEF abstract, Liberty models and spare map of release 1.3, with those of release 1.4 in `views/eco1/`, the grade in `views/g1200/` and the derivative in `views/3lane/` |
