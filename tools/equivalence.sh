#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck proof of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

netlist=$1
stages=$2
folder=$3
rtl=${4:-rtl}
top=griselinia_cs

# eqcheck refuses paths through links and inputs beside its job file, so it
# runs in the real folder with its inputs one folder below.
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -rf "$folder/in/stages"
libraries=$(tclsh <<<"source ${FLOW_SETTINGS:-flow/settings.tcl}; puts [join \$liberty_slow \"\\n\"]")

# ============================================================================
# Reference
# ============================================================================

library_words=()
for library in $libraries; do
    library_words+=(--lib "$library")
done

# Scan outputs exist in the RTL only as tied ports, so they leave both sides.
gatesyn ref --top "$top" "${library_words[@]}" --remove-port scan_out \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" "$rtl"/*.sv

# ============================================================================
# Candidate
# ============================================================================

python3 - "$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", text)
text = re.sub(r"\n\s*TAPCELL_\w+\s+\S+\s*\(\s*\);", "", text)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$folder/in/stages"

# ============================================================================
# Job
# ============================================================================

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 900"
    echo "threads: ${THREADS:-8}"
    echo "report_json: report.json"
    echo "log_file: equivalence.log"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
