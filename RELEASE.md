# Griselinia-CS release 1.2

Release 1.2 is the flat ASAP7 hard macro of the three-plane charge solver at
941 ps, with four region lanes and six SRAM macros, from the RTL frozen at
commit ffa8644 and the layout of flow run 8. A release is named by its
commit: release 1.2 is commit f22e3ea.

**Where it stands.** The whole sign-off of the working build of run 8 gave
`SIGNOFF PASS` (29 passed) with every own check passing, and wrote
`runs/signoff.csv`. A clean checkout of f22e3ea beside the locked limits, on
the AMD EPYC machine of 15 cores, gave `SIGNOFF PASS` in `make signoff
THREADS=8` (30 passed, every own check passing, 66 minutes) and in the
`--release` run (30 passed, 51 minutes), each with a note on the pending row
(`runs/11_release_1_2.rst`). The check proved mutant 23 in 15.6 and 16.1 CPU
seconds there. As in release 1.1.1, the mutant check stops each
proof at 20 CPU seconds, which `signoff/pending` lists as a fault of the
sign-off command with an own proof in its place, so a machine that cannot
prove mutant 23 within the limit ends `SIGNOFF OPEN`.

## Changes since release 1.1.1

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

## Contents

- RTL, testbench, reference model and generated vectors
- Constraints of the functional and shift modes
- Layout scripts from synthesis to GDS, and the sign-off configuration
- The committed LEF abstract and Liberty models of both modes at SS and FF in `views/`
- Datasheet, specification, integration notes and flow run records in `doc/`
  and `runs/`

## Hand-off views

`make views` rebuilds the layout if needed and writes the hand-off set into
`build/flow/views/`, and `make views-check` reads it back.

| File | Contents |
|---|---|
| `griselinia_cs.gds` | Layout, SRAMs as empty abstracts |
| `griselinia_cs.lef` | Abstract: pins, M1 to M7 blocked, supply straps on M8 and M9 |
| `griselinia_cs.v` | Final netlist |
| `griselinia_cs_SS.lib`, `griselinia_cs_FF.lib` | Timing models, functional mode |
| `griselinia_cs_shift_SS.lib`, `griselinia_cs_shift_FF.lib` | Timing models, shift mode, with the arcs of `scan_en` and the scan ports |
| `griselinia_cs_{SS,TT,FF}.spef` | Parasitics, one RC set for every corner |
| `griselinia_cs_{func,shift}_{SS,FF}.sdc` | Constraints of each mode at each corner, without the sign-off script |

## Known limits

- A whole sign-off takes about an hour, most of it the gate-level
  simulation of the `accepted` run, which needs 42 minutes from each start
  on the final netlist.
- Four mutants of the main draw and one of the control draw survive. They
  change no output in any cycle of the twelve runs. The main draw meets its
  bar only where the check proves mutant 23 within 20 CPU seconds; elsewhere
  it ends at 25 of 30, and the pending row and the stand-in proof cover it.
- The SRAM views are typical only, so SRAM timing carries a 10% derate and
  the SRAM power, the full-load power and the static drop are estimates.
- Full-load standard-cell power is 3.9% below release 1.1.1's, against a
  target of 5%.
- The SRAM inputs are no longer padded, but 916 hold cells remain, 413 of
  them on scan links and 301 on paths from the ports, whose minimum input
  delay of 0 counts from the mean clock arrival.
- The scan chains' inversion parity follows the layout and is given in the
  integration notes for this layout.
