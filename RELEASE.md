# Griselinia-CS release 1.1.1

Release 1.1.1 is the flat ASAP7 hard macro of the three-plane charge solver
at 941 ps, with four region lanes and six SRAM macros, from the RTL frozen at
commit ffa8644 and the layout of flow run 7. A release is named by its
commit: release 1.1.1 is commit 8d80800.

**Where it stands.** Release 1.1 (commit 37170ce) gave `SIGNOFF PASS` from a
clean checkout on an AMD EPYC machine of 15 cores, in `make signoff` (30
passed, every own check passing) and in the `--release` run. A clean checkout
of the same sources on another machine of the same kind, a Xeon at 2.00 GHz,
gave `SIGNOFF FAIL` (29 passed; mutants 25 of 30, 26 needed). The mutant
check stops each proof at 20 CPU seconds, and the proof that mutant 23
changes no output took 27 CPU s there, against 9 to 10 on the EPYC. Release
1.1.1 lists that limit in `signoff/pending` as a fault of the sign-off command
and adds an own proof in its place. A machine whose check decides mutant 23
within the limit gives `SIGNOFF PASS`, and a clean checkout of 8d80800 did
so on the EPYC machine, in `make signoff` and in the `--release` run
(`runs/09_release_1_1_1.rst`). By the sign-off command's rule, a slower
machine gives `SIGNOFF OPEN`, with only the mutant check open; no run on one
has shown it. Without the locked limits beside the checkout,
`lock` is N/A and one check fewer is counted. The whole sign-off takes about
an hour, because the `accepted` run takes about 40 minutes from each of its
four starts on the final netlist.

## Changes since release 1.1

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
- The committed LEF abstract and Liberty models at SS and FF in `views/`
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
- The timing models have no arc on `scan_en`; shift timing at the top needs
  the netlist.
- The scan chains' inversion parity follows the layout and is given in the
  integration notes for this layout.
