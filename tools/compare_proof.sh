#!/usr/bin/env bash
# ============================================================================
# compare_proof.sh : eqcheck proof that a stuck bit of the update datapath's
#                    lower-limit compare leaves every output unchanged
# ============================================================================
#
# Usage: tools/compare_proof.sh BIT FOLDER
#
# scripts/mutate_compare.py writes the module with bit BIT of pair_full held
# at 1 in the compare. Both the original and the mutated module are written as
# gatesyn references and synthesized, and eqcheck proves, in mode replace,
#   1. the mutant's netlist against the original RTL,
#   2. the original's netlist against the mutant's RTL,
#   3. each netlist against its own RTL (the synthesis itself).
# Every output of the module (write_valid, write_word) is compared in every
# cycle, from any power-up of the candidate.
#
# Exit: 0 all four proofs pass, 1 a proof of the first two finds a difference
# (and the own-RTL proofs pass), 2 anything else: a tool that fails, a finding
# that the job does not allow for, no answer or a verdict that is not read.
set -uo pipefail

bit=$1
folder=$2
top=update_datapath

fail() {
    echo "compare_proof: $*" >&2
    exit 2
}

# eqcheck refuses paths through links and inputs beside its job file, so it
# runs in the real folder with its inputs one folder below.
rm -rf "$folder"
mkdir -p "$folder/in" || fail "cannot make $folder"
folder=$(realpath "$folder")
libraries=$(tclsh <<<'source flow/settings.tcl; puts [join $liberty_slow "\n"]') \
    || fail "cannot read the libraries from flow/settings.tcl"
library_words=()
for library in $libraries; do
    library_words+=(--lib "$library")
done

cp rtl/$top.sv "$folder/in/original.sv" || fail "no rtl/$top.sv"
python3 scripts/mutate_compare.py "$bit" "$folder/in/mutant.sv" || fail "mutant not written"

# ============================================================================
# References and netlists
# ============================================================================

for design in original mutant; do
    gatesyn ref --top $top "${library_words[@]}" --findings "$folder/in/$design.findings" \
        -o "$folder/in/$design.ref.v" "$folder/in/$design.sv" > "$folder/$design.ref.log" 2>&1 \
        || fail "reference of the $design failed, see $folder/$design.ref.log"
    # Only names in use may be found: an x, undriven net, latch or the like
    # would need dont_care in the job, which this proof does not allow.
    unexpected=$(grep -Ev '^(wire|memory|module|file|box) ' "$folder/in/$design.findings")
    [ -z "$unexpected" ] || fail "reference of the $design has findings: $unexpected"

    gatesyn --top $top "${library_words[@]}" --threads "${THREADS:-8}" --same-polarity \
        --stages "$folder/in/$design.stages" -o "$folder/in/$design.net.v" "$folder/in/$design.sv" \
        > "$folder/$design.synth.log" 2>&1 \
        || fail "synthesis of the $design failed, see $folder/$design.synth.log"
done

# ============================================================================
# Proofs
# ============================================================================

# $1 golden (RTL), $2 candidate (netlist); prints the verdict and returns
# eqcheck's exit code
prove() {
    local golden=$1 candidate=$2 name=${2}_against_${1}
    {
        echo "input_paths:"
        echo "  - ['in/$golden.ref.v', 'in/$golden.ref.v.boxes']"
        echo "  - ['in/$candidate.net.v', 'in/$golden.ref.v.boxes']"
        echo "verilog_design1_top: $top"
        echo "verilog_design2_top: $top"
        echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "hints: ['in/$candidate.stages']"
        echo "budget_wall_s: 300"
        echo "threads: ${THREADS:-8}"
        echo "report_json: $name.json"
        echo "log_file: $name.log"
    } > "$folder/$name.yaml"
    (cd "$folder" && eqcheck --config "$name.yaml" > "$name.out" 2>&1)
    local code=$?
    local verdict
    verdict=$(grep -o 'Verdict: .*' "$folder/$name.out" | tail -n 1)
    echo "$candidate netlist against $golden RTL: exit $code, ${verdict:-no verdict line}"
    [ -n "$verdict" ] || return 5
    return $code
}

prove original original; own_original=$?
prove mutant mutant;     own_mutant=$?
prove original mutant;   forward=$?
prove mutant original;   backward=$?

if [ $own_original -ne 0 ] || [ $own_mutant -ne 0 ]; then
    fail "a netlist is not proved equal to its own RTL"
fi
if [ $forward -eq 0 ] && [ $backward -eq 0 ]; then
    echo "PROOF EQUIVALENT: pair_full[$bit] stuck at 1 in the lower-limit compare changes no output of $top"
    exit 0
fi
if { [ $forward -eq 1 ] || [ $backward -eq 1 ]; } && [ $forward -le 1 ] && [ $backward -le 1 ]; then
    echo "PROOF DIFFERS: pair_full[$bit] stuck at 1 in the lower-limit compare changes an output of $top"
    exit 1
fi
fail "no answer (exits $forward and $backward)"
