# Griselinia-CS release 1.0

Release 1.0 is the flat ASAP7 hard macro of the three-plane charge solver at
941 ps, with four region lanes and six SRAM macros, from the RTL frozen at
commit ffa8644 and the layout of flow run 7.

**The block is not signed off.** The whole sign-off ends `SIGNOFF OPEN` with
28 checks passed and the mutant check open at 25 of 30 caught (26 needed), and
the release run with `--release` fails on it. From a clean checkout of the
release commit, `make signoff` gave `SIGNOFF OPEN` (28 passed, mutants open)
and every own check passed, and `--release` gave `SIGNOFF FAIL` on the mutant
check alone. The README gives the cause and the attempts made.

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

- The mutant check is open at 25 of 30, as above.
- The SRAM views are typical only, so SRAM timing carries a 10% derate and
  the SRAM power, the full-load power and the static drop are estimates.
- The timing models have no arc on `scan_en`; shift timing at the top needs
  the netlist.
- The scan chains' inversion parity follows the layout and is given in the
  integration notes for this layout.
