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

The picture shows the routed block (314.9 x 62.6 um): lane SRAMs along the
north edge, the two staging SRAMs on the south edge either side of the slice
input pins, and the four lanes, two on each side of the ingest and packer.

**The block is not signed off.** The whole sign-off of the routed layout ends
`SIGNOFF OPEN`: 28 checks pass and the mutant check stays open at 25 of 30
caught (26 needed), as `signoff/pending` explains. The RTL is frozen at commit
ffa8644 (outline 314.928 x 62.640 um, 35,809 cells at synthesis).

## Targets and results

The figures below come from the whole sign-off of flow run 6 and the project's
own checks on the same layout, both from the sources of commit 4357bf5, repeated with the KLayout-merged GDS at commit 24d4aee
(`runs/04_whole_signoff.rst`). `make signoff` in a clean clone of commit
1d2c2e5 rebuilt the layout and gave the same verdict and figures. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Result |
|---|---|---|
| Setup at SS with 5% OCV, 28 ps uncertainty | 941 ps | +28.5 ps worst slack |
| Hold at SS and FF, both modes, 8 ps uncertainty | 0 ps | +8.4 ps worst slack (FF) |
| Port budgets, skew at port registers | 30 ps of the mean arrival | 11.5 ps (clock skew 20.6 ps) |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,854 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 |
| Outline | 5:1, 52% start utilization | 314.928 x 62.640 um (5.03:1), 51.9% at start, 56.5% final |
| Signal routing | M1 to M7, M8 and M9 for power | M2 to M7 used, 0 router violations, 0 DRC markers |
| Static IR drop (macros at 1.5 and 2.5 mW added) | at most 3% per rail | 1.36% (9.5 mV) |
| SLVT share | at most 35% | 0% |
| Idle power, typical corner (estimate) | at most 15% of full load | 8.6% |
| One lane of four busy (estimate) | at most 40% of full load | 38.1% |
| Flops behind clock gates | at least 90% | 99.5% |
| Cells (planned estimate about 54,000) | no bar | 35,809 synthesized, 44,008 placed |
| Coverage | 90% of lines and branches | 98.9% and 98.6% |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 19 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed, mutants open) |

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

## Building and testing

The test command is

    make test

It runs the model tests, the testbench, coverage and mutants under the sign-off
command, and the flow through placement with its checks: constraints that
match nothing, unconstrained endpoints, illegal macros and unconnected supplies,
equivalence of the stitched netlist to the RTL, the floorplan and scan targets,
and the sign-off command's early run. `make place` builds the placed design,
`make final` the routed GDS, and `make signoff` rebuilds everything from a clean
checkout and runs the whole sign-off and the project's own checks. `make views`
writes the hand-off views: a LEF abstract and Liberty models at SS and FF,
next to the final GDS, netlist, SPEF and constraints in `build/flow/final/`.

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD and KLayout, and the four team tools listed in `tools/README.rst`.
Build output goes to `build/`.
