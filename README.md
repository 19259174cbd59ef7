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
macros, and the ASIC carries eight copies.

![Routed layout](doc/img/routed.png)

The picture shows the routed block of flow run 8 (314.9 x 62.6 um): lane SRAMs
along the north edge, the two staging SRAMs on the south edge either side of
the slice input pins, and the four lanes, two on each side of the ingest and
packer.

**Where the block stands.** Release 1.2 (commit f22e3ea) has the layout of
flow run 8, which clocks the SRAMs ahead of their input flops, builds the
clock tree of smaller buffers and gives hold repair the kit's delay cells, with
the RTL, the constraints and the outline of release 1.1.1. The whole sign-off
of its working build gave `SIGNOFF PASS` (29 passed, every own check passing),
and a clean checkout of it gave `SIGNOFF PASS` (30 passed) in `make signoff`
and in the `--release` run (`runs/11_release_1_2.rst`).
One power target of this release is missed: full-load standard-cell power fell
3.9%, against 5% asked. The mutant check stops each proof at 20 CPU seconds,
and the proof that mutant 23 changes no output took 27 CPU seconds on a 2.00
GHz Xeon. On the AMD EPYC machine of 15 cores used here it took 15.6 and 16.1
CPU seconds in the clean-checkout runs of release 1.2 (10.5 to 11.9 at
release 1.1.1), so the margin there is small. That limit
is listed in `signoff/pending` as a fault of the sign-off command (`tool:`),
and an own proof stands in for it (`make compare-proof`, in `make test`). A
machine whose check decides mutant 23 in time gives `SIGNOFF PASS`, with a
note on the row; by the command's rule for pending rows a slower one gives
`SIGNOFF OPEN`. Where the locked limits are not beside the checkout, as in
CI, `lock` is N/A and one check fewer is counted. The RTL is frozen at commit
ffa8644 (outline 314.928 x 62.640 um, 35,803 cells at synthesis).

## Targets and results

The figures below come from the whole sign-off of flow run 8 with `--record`
and the project's own checks on the same layout, from the sources of commit
bac65bd (`runs/10_power_and_hold.rst`); `runs/signoff.csv` holds them.
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Result |
|---|---|---|
| Setup at SS with 5% OCV, 28 ps uncertainty | 941 ps, at least +20 ps kept | +39.3 ps worst slack |
| Hold at SS and FF, both modes, 8 ps uncertainty | at least +5 ps kept | +11.1 ps worst slack (FF) |
| Port budgets, skew at port registers | 30 ps of the mean arrival | 22.6 ps (clock skew 36.8 ps) |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,854 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 |
| Outline | 5:1, 52% start utilization, at most 19,727.1 um2 | 314.928 x 62.640 um (5.03:1, 19,727.1 um2), 51.9% at start, 54.7% final |
| Signal routing | M1 to M7, M8 and M9 for power | M2 to M7 used, 0 router violations, 0 DRC markers |
| Static IR drop (SRAMs at 1.5 and 2.5 mW added) | at most 3% per rail | 1.56% (10.9 mV) (estimate) |
| SLVT share | at most 35% | 0% |
| Idle power, typical corner | at most 15% of full load | 5.6% |
| One lane of four busy | at most 40% of full load | 28.2% |
| Flops behind clock gates | at least 90% | 99.5% |
| Idle standard-cell power | at least 20% below 1.097 mW (release 1.1.1) | 0.828 mW, 24.5% below |
| Full-load standard-cell power | at least 5% below 15.326 mW (release 1.1.1) | 14.726 mW, 3.9% below (missed) |
| Cells added by hold repair | at most 1,000 | 916 (2,078 in release 1.1.1) |
| Of those, on SRAM inputs | at most 100 | 45 (1,079) |
| Cell area (`cell_area_um2`) | below 8,333.5 um2 (release 1.1.1) | 8,174.8 um2 |
| Cells (planned estimate about 54,000) | no bar | 35,803 synthesized, 40,867 placed |
| Coverage | 90% of lines and branches | 98.9% and 98.6% |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 where mutant 23's proof ends within the check's limit; 25 of 30 where it does not |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed with `--record`, run 8; 30 passed from the clean checkout of f22e3ea, AMD EPYC) |
| Release | `--release` passes | passes (30 passed, clean checkout of f22e3ea, AMD EPYC) |

The idle and one-lane ratios count standard cells only, with the SRAMs apart,
over the testbench's full-load window, in which all four lanes are busy. The
power, hold-cell and area figures of the release 1.2 targets come from the
own power check and `make cell-kinds` on the final netlist of run 8, against
the same script on release 1.1.1's final netlist. The power record
(`runs/06_power.rst`) breaks each workload of run 7 down by unit.

## Closed and open

One item is pending: the mutant check's proof time limit, as a fault of the
sign-off command. One target of release 1.2 is missed: full-load
standard-cell power is 14.726 mW, 3.9% below release 1.1.1's, against 5%
(14.560 mW). Flop internal power is 6.9 mW of it and follows the flops and
clock gating of the frozen RTL; smaller tree buffers, slew aims, fewer repair
buffers, threshold recovery, RVT-only flops and placement density gave no
more, and the best trial reached 14.714 mW (`runs/10_power_and_hold.rst`).
Closed: timing in both modes at every corner, the clock and port-register
skew, the outline goal, routing, DRC, LVS, static drop, the power ratios, the
idle, hold-cell and area targets of release 1.2, the cell-count bar, coverage,
gate-level simulation, equivalence, the hand-off views with the new
shift-mode models, and the own checks (power ratios, gated share, SLVT share,
utilization, four-state, scan shift, hand-off read-back, and the stand-in
proof of mutant 23).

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

Release 1.2 is commit f22e3ea. It recovers power and area in the clock tree
and hold repair, adds shift-mode timing models to the hand-off set and moves
the mean clock arrival at SS from 354.0 to 365.0 ps, an interface change that
the integration notes and `RELEASE.md` give. The RTL, the constraints, the
testbench and the outline are those of release 1.1.1. Its clean checkout gave
`SIGNOFF PASS` in `make signoff THREADS=8` (66 minutes) and in the
`--release` run (51 minutes), recorded in `runs/11_release_1_2.rst`. Release 1.1.1 stays
buildable from its commit.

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
| `runs/` | Table of flow runs and a record of each run that decided something |
| `views/` | Hand-off LEF abstract and Liberty models, generated by `make committed-views` from the final layout |

## Building and testing

The test command is

    make test

It runs the model tests, the testbench, coverage and mutants under the sign-off
command, the stand-in proof of mutant 23 and its failing case (a few seconds),
and the flow through placement with its checks, in 8 minutes (478 s
from a clean checkout of commit 111d736 on 15 cores, 252 s before the
`accepted` run): constraints that
match nothing, unconstrained endpoints, illegal macros and unconnected supplies,
equivalence of the stitched netlist to the RTL, the floorplan and scan targets,
and the sign-off command's early run. `make place` builds the placed design,
`make final` the routed GDS, and `make signoff` rebuilds everything from a clean
checkout and runs the whole sign-off and the project's own checks. `make views`
writes the hand-off set (GDS, netlist, LEF abstract, Liberty models of both
modes at SS and FF, SPEF at each corner, constraints of both modes at SS and FF) into
`build/flow/views/`, and `make views-check` reads it back. `make hold-causes`
sorts the hold misses and buffers by kind, `make power-record` breaks power
down by unit, and `make cell-kinds` sorts the final netlist's cells into
kinds with their area and power.

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD and KLayout, and the four team tools listed in `tools/README.rst`,
where their versions and the steps that each runs are given. Build output goes
to `build/`.
