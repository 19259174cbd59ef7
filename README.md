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

Release 1.3's function in release 1.7 (flow run 14, 314.9 x 62.6 um): lane
SRAMs north, staging SRAMs south beside the slice pins, two lanes each side of
the ingest and packer.

## 1 Targets and results

Release 1.7 delivers the four configurations again, each laid out from the
fixed RTL of its own (section 3). The table gives the specification's targets
at SS, 0.63 V, 100 C, 5% OCV (hold at FF too) and power at TT. Each column is
its layout's whole sign-off with `--record` and own checks, on an AMD EPYC
machine of 15 cores, from the working builds of commit 65e9c9d. Power ratios
count standard cells over the full-load window, in which every lane is busy.
Figures resting on typical-only SRAM views are estimates, and `RELEASE.md`
gives each release's own targets.

| Figure | Target | Release 1.3 function (`griselinia_cs`), run 14 | Release 1.4 function (`griselinia_cs_eco1`), run E5 | Grade (`griselinia_cs_1200`), run G7 | Derivative (`griselinia_cs_3lane`), run D7 |
|---|---|---|---|---|---|
| Setup at SS, 28 ps uncertainty | at least +20 ps kept at 941 ps (grade: at least 0 at 833 ps) | +34.5 ps | +39.1 ps | +31.5 ps at 833 ps | +27.1 ps |
| Hold at SS and FF, both modes, 8 ps uncertainty | at least +5 ps kept (grade: at least 0) | +10.7 ps (FF), 752 hold cells, 100 on SRAM inputs | +4.9 ps (FF), +1.8 ps (shift, FF): below +5, pending; 429 hold cells, 176 on SRAM inputs | +11.1 ps (FF), 847 hold cells, 160 on SRAM inputs | +10.9 ps (FF), 547 hold cells, none on SRAM inputs |
| Port budgets, skew at port registers | at most 30 ps of the mean arrival | 25.9 ps (shift), 10.5 ps functional; mean arrival 364.3 ps SS, 191.0 ps FF | 29.5 ps (shift), 12.2 ps functional; mean arrival 393.9 ps SS, 204.0 ps FF | 16.5 ps (shift), 8.5 ps functional; mean arrival 367.7 ps SS, 190.4 ps FF | 28.8 ps (shift), 14.2 ps functional; mean arrival 406.4 ps SS, 212.0 ps FF |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,853 | 3,853 | 3,853 | 3,853 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 | 963 x 4 = 3,852 | 963 x 4 = 3,852 | 1,284 x 3 = 3,852 (827,500 slices per second) |
| Outline | 5:1, 52% start utilization, at most 19,727.1 um2 (derivative: at most 17,000 um2) | 314.928 x 62.640 um (5.03:1, 19,727.1 um2), 52.0% at start, 54.7% final | release 1.3's, 52.0% at start, 54.6% final | release 1.3's, 52.4% at start, 55.2% final | 287.712 x 56.160 um (5.12:1, 16,157.9 um2), 52.0% at start, 54.6% final |
| Signal routing | M1 to M7, M8 and M9 for power | M2 to M7 used, 0 router violations, 0 DRC markers, 310,046 um of wire | 0 router violations, 0 DRC markers, 310,911 um of wire | 0 router violations, 0 DRC markers, 307,586 um of wire | 0 router violations, 0 DRC markers, 251,614 um of wire |
| Static IR drop (SRAMs at 1.5 and 2.5 mW, grade at 1.70 and 2.85 mW) | at most 3% per rail | 1.26% VDD, 1.56% VSS (estimate) | 1.26% VDD, 1.56% VSS (estimate) | 1.41% VDD, 1.76% VSS (estimate) | 1.60% VDD, 1.17% VSS (estimate) |
| SLVT share | at most 35% of cells | 0% | 0% | 0% | 0% |
| Idle, standard cells | at most 15% of full load | 5.7% | 6.8% | 5.8% | 7.6% |
| One lane busy (derivative: one of three) | at most 40% of full load | 27.9% | 30.0% | 28.3% | 37.2% |
| Full-load standard-cell power | grade: at most 18.5 mW, derivative: at most 11.92 mW | 15.050 mW | 15.026 mW | 17.069 mW | 11.191 mW |
| Standard-cell area | grade: at most 9,070 um2, derivative: at most 6,760 um2 | 8,188.1 um2 | 8,165.1 um2 | 8,278.9 um2 | 6,506.5 um2 |
| Flops behind clock gates | at least 90% | 99.5% (of 14,476) | 99.5% (of 14,476) | 99.5% (of 14,476) | 99.4% (of 11,520) |
| Spares | 0.5% to 2% of the area, every logic cell within 25 um of each kind | 0.77%, 23.22 um | 0.77%, 23.14 um | 0.76%, 23.06 um | 0.92%, 22.14 um |
| Cells (planned estimate about 54,000) | no bar | 35,591 synthesized, 40,898 placed | 35,571 synthesized, 40,546 placed | 36,507 synthesized, 42,069 placed | 28,274 synthesized, 32,752 placed (planned 42,000) |
| Coverage | 90% of lines and branches | 98.9% and 98.6% | 98.9% and 98.6% | 98.9% and 98.6% | 98.9% and 98.1% |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 with mutant 23 stopped at the proof limit, 26 of 30 in the mutant check alone; 19 of 20 | 26 of 30, 19 of 20 | 25 of 30 with mutant 23 stopped at the proof limit (26 of 30 in ECO 1's run of the same draw); 19 of 20 | 26 of 30, 19 of 20 |
| Sign-off, whole run with `--record` | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 passed, open: mutants (pending row) | `SIGNOFF PASS`, 30 passed | `SIGNOFF OPEN`, 29 passed, open: mutants (pending row) | `SIGNOFF PASS`, 29 passed |

## 2 Closed and open

Every target of the specification is met in the four layouts of release 1.7
but the hold margin of release 1.4's layout (below). The whole sign-offs of
release 1.4's function (`SIGNOFF PASS`, 30 passed) and of the derivative
(`SIGNOFF PASS`, 29 passed) passed. Those of release 1.3's function and of
the grade ended `SIGNOFF OPEN`, every check passed but the mutant check, on
the fault of the sign-off command that section 5 gives.

- Closed: the two faults of the ingest and the pending flag, which the
  `stall` testbench run shows on the RTL before the fix; setup, skew,
  outline and pins, routing, DRC and LVS, drop, power ratios, coverage,
  gate-level simulation, equivalence, views and every own check in the four
  layouts.
- Pending (`signoff/pending`): the mutant check's proof limit, a fault of the
  sign-off command, in all four configurations (section 5); it left release
  1.3's function at `SIGNOFF OPEN` in its whole run, and the mutant check
  alone then passed on the same design.
- Pending: release 1.4's layout (run E5) keeps +4.9 ps of hold at FF in
  functional mode and +1.8 ps in shift mode, below the specification's
  +5 ps. An ECO round with a larger hold margin was not tried.
- Release 1.3's own targets against release 1.2 are missed in its layout of
  release 1.7: idle standard-cell power 0.856 mW (+3.4%, bar +2%), full load
  15.050 mW (+2.2%, bar +2%) and the mean clock arrival from an ideal edge at
  SS, 351.7 ps (13.3 ps from release 1.2's, bar 10 ps). They were not tried
  again on the fixed RTL. The ingest's idle power rose with the port decode,
  since the testbench drives random words while `s_axis_tvalid` is low.
- The mean clock arrival moved in every layout (integration notes, sections
  2, 11, 12 and 13), so a top balanced on release 1.6's figures must take the
  new ones; the derivative's is 41.3 ps later at SS than in release 1.6.
- Release 1.2's target of full-load power 5% below release 1.1.1's (14.560 mW)
  stays missed (15.050 mW in release 1.3's function, best trial 14.714 mW).
- The testbench runs take 53 to 80 s against the bench's aim of 40 s, and CI
  took 29.5 minutes against its aim of 20.
- Under the project's simulator the locked testbench's `reset` run fails on
  every RTL (a race at the clock edge); Verilator, which sign-off uses, passes
  it, and the cross-run lists hold the line.
- The survivors of the main draw (11, 14, 16 and 24) change no port in any
  cycle of the earlier runs, and the testbench notes give the reason for
  each; that comparison was not repeated over the `stall` run. The
  derivative's draw has survivors 10, 11, 21 and 28, and 102 in control.
- The spare check reads the spare rows from `flow/settings.tcl` by text, and
  the views check lists differing implant layers in an order that can change
  between runs.
- Power and drop rest on the SRAMs' typical-only views and are estimates.
- A whole `make signoff` from a clean checkout of release 1.7 was not run.

## 3 Releases

A release is named by its commit, since tags made on a work machine are not
carried with main. The table lists each release with its records in `runs/`.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.7 | 4382a8e | The four configurations below laid out again with the slice ingest decoding at the port and `STATUS.pending` covering held trailers | `20_ingest_fix.rst` |
| 1.6 | 9f65bfc | Three-lane derivative of release 1.4 in a strip of its own (`griselinia_cs_3lane`) | `18_three_lane.rst`, `19_release_1_6.rst` |
| 1.5 | 9fd28be | 1,200 MHz grade of release 1.4 at 833 ps in release 1.3's slot, pins and abstract | `16_grade_1200.rst`, `17_release_1_5.rst` |
| 1.4 | 3887dc2 | Release 1.3 with ECO 1 in metal on five spare gates (`ITERATIONS`, `CONTROL.clear`, `ID` 0x02) | `14_eco_1.rst`, `15_release_1_4.rst` |
| 1.3 | 7bab1da | Release 1.2 (RTL frozen at ffa8644) with 42 spare groups, decap fill and BUFx2 root-tree pads | `12_spares_and_decaps.rst`, `13_release_1_3.rst` |
| 1.2 | f22e3ea | Clock tree and hold repair power and area, shift-mode timing models, SS clock arrival 365.0 ps | `10_power_and_hold.rst`, `11_release_1_2.rst` |
| 1.1.1 | 8d80800 | Pending row of the mutant check's proof limit and the stand-in proof of mutant 23 | `09_release_1_1_1.rst` |
| 1.1 | 37170ce | The `accepted` testbench run and 100-minute time-outs | `08_release_1_1.rst` |
| 1.0 | 40bd5b3 | First sign-off, `SIGNOFF OPEN` on the mutant check | `07_closing_run.rst` |

In release 1.7 the configurations keep their names, functions, register
versions, outlines, pins and port budgets: `griselinia_cs` has release 1.3's
function (`ID` version 0x01), `griselinia_cs_eco1` release 1.4's (version
0x02), `griselinia_cs_1200` release 1.5's and `griselinia_cs_3lane` release
1.6's. Release 1.4 is no longer release 1.3's database with a metal change:
it is laid out from its RTL in release 1.3's slot, as the grade is. The
metal change's stage scripts stay in `eco/eco1/` (`spares.tcl`, `route.tcl`,
`finish.tcl`) with `scripts/splice_nets.py` and `scripts/eco_changes.py`, and
run at commit 9f65bfc (`make eco1-final` there).

## 4 Building and testing

The test command, which CI runs, is

    make test

It took 29.5 minutes from a clean checkout of commit 65e9c9d's sources on 15
cores, at low priority beside a whole sign-off, over CI's aim of 20 minutes
(16 minutes before release 1.4's flow joined it). It runs the model tests, the testbench,
coverage and mutants of release 1.3 and ECO 1, the derivative's design and
bench checks (its coverage and mutants run in `make signoff`), each release's
testbench on the other's RTL, the derivative's three testbench-patch checks,
the stand-in proof of mutant 23 with its failing case, and the flow through
placement, with its checks and the early sign-off run, for release 1.3,
release 1.4 and the grade, which both need release 1.3's final DEF, and the
derivative.

`make signoff` rebuilds the four configurations from a clean checkout to GDS
and runs the whole sign-off and the own checks on each layout. `make final`
and `make views` build release 1.3's routed GDS and hand-off set, and the
`eco1-`, `g1200-` and `3lane-` targets do the same for release 1.4, the grade
and the derivative in folders of their own.

## 5 Tools

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD, KLayout and the four team tools of `tools/README.rst`. Build output
goes to `build/`.

A configuration is signed off only when `signoff` ends `SIGNOFF PASS`.
`signoff/pending` lists a fault of the mutant check (`tool:`) for all four
configurations: each proof stops undecided at a bound of 8 time frames after
0.01 CPU s, where the check's help gives about a minute. Mutant 23 (the
derivative's 20, `pair_full[7]` stuck at 1) changes no output, and the check
proved it in 9 to 18 CPU s before this behaviour. `make compare-proof`
(failing case `compare-proof-fails`) stands in for it. Without the locked
limits, as in CI, `lock` is N/A.

## 6 Repository layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM behavioural models in `rtl/macros/` |
| `tb/`, `model/` | Self-checking top-level testbench, and the bit-exact Python reference model with the vector generator |
| `tests/` | Generated vectors (`tests/cases/`), model tests, harnesses of the own checks |
| `constraints/` | One SDC for each mode (`func`, `shift`) |
| `flow/` | Tcl for each layout stage, with the settings of release 1.4 (`settings_eco1.tcl`), the grade (`settings_1200.tcl`) and the derivative (`settings_3lane.tcl`) |
| `scripts/` | Python analysis and the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface datasheet, integration notes, review findings |
| `eco/` | ECO 1: patches of the RTL, model and testbench, the cross-runs of both testbenches, and the metal change's stage scripts, which run at commit 9f65bfc |
| `derivative/` | The three-lane derivative's patches, which make applies to a copy of ECO 1's patched sources |
| `runs/` | Table of flow runs and a record of each run that decided something |
| `views/` | Committed LEF abstract, Liberty models and spare map of release 1.3's function, with those of release 1.4 in `views/eco1/`, the grade in `views/g1200/` and the derivative in `views/3lane/` |
