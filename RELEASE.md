# Griselinia-CS release 1.1

Release 1.1 is the flat ASAP7 hard macro of the three-plane charge solver at
941 ps, with four region lanes and six SRAM macros, from the RTL frozen at
commit ffa8644 and the layout of flow run 7. It is tagged `v1.1` on commit
37170ce.

**The block is signed off.** From a clean checkout of commit 37170ce beside
the locked limits, `make signoff` rebuilt the block and gave `SIGNOFF PASS`
with 30 checks passed and every own check passing, and
`signoff run signoff/griselinia_cs.toml --release` on the same checkout
also gave `SIGNOFF PASS`, with nothing open. Without the locked limits beside
the checkout, `lock` is N/A and the same run counts 29 passed. The whole
sign-off takes about an hour, because the `accepted` run takes about 40
minutes from each of its four starts on the final netlist.

## Changes since release 1.0

Release 1.0 ended `SIGNOFF OPEN` with the mutant check at 25 of 30 caught (26
needed). Release 1.1 adds one testbench run, `accepted`, which sends 65,538
empty slices and reads `ACCEPTED` and `RETIRED` across the carry between the
two halves of each counter. It catches mutant 17, the carry compare of
`ACCEPTED` off by one, and brings the mutant check to 26 of 30. The RTL, the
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
- Four mutants of the main draw and one of the control draw survive, within
  the bars. They change no output in any cycle of the eleven runs before
  `accepted`.
- The SRAM views are typical only, so SRAM timing carries a 10% derate and
  the SRAM power, the full-load power and the static drop are estimates.
- The timing models have no arc on `scan_en`; shift timing at the top needs
  the netlist.
- The scan chains' inversion parity follows the layout and is given in the
  integration notes for this layout.
