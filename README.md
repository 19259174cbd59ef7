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

![Placed layout](doc/img/placed.png)

The picture shows the placed block (314.9 x 62.6 um): lane SRAMs along the
north edge, the two staging SRAMs on the south edge either side of the slice
input pins, and the four lanes, two on each side of the ingest and packer.

**The block is not signed off.** The open items are listed in
`signoff/pending` and in the table below.

## Targets and results

The figures below come from the runs named in the last column. The commit is
the one whose sources produced the figure.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV | 941 ps | +74.9 ps worst slack, placed, ideal clocks | flow run 3, commit 1cdde27 |
| Full slice in one lane (`bench_slice_cycles`) | at most 4,100 cycles | 3,854 | testbench `workload`, commit 5488c24 |
| Slice interval times lanes | at most 4,100 cycles | 963 x 4 = 3,852 | testbench `workload`, commit 5488c24 |
| Outline | 5:1, 52% start utilization | 314.928 x 62.640 um (5.03:1), 51.9% | flow run 3, commit 1cdde27 |
| Cells (estimate) | about 54,000 | 35,809 synthesized, 38,244 placed | flow run 3, commit 1cdde27 |
| SLVT share | at most 35% | 0% | own check on the placed netlist, commit ff4b302 |
| Flops behind clock gates | at least 90% | 99.5% | own check on the placed netlist, commit ff4b302 |
| Idle power, typical corner | at most 15% of full load | 9.0% (estimate: placement parasitics) | own check after the clock tree, commit ff4b302 |
| One lane of four busy | at most 40% of full load | 37.5% (estimate: placement parasitics) | own check after the clock tree, commit ff4b302 |
| Signal routing | M1 to M7 | not yet routed | |
| Static IR drop | at most 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | not yet run in full | |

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
checkout and runs the whole sign-off and the project's own checks.

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Verilator,
OpenROAD and KLayout, and the four team tools listed in `tools/README.rst`.
Build output goes to `build/`.
