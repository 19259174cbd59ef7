#!/bin/sh
# ============================================================================
# scan_shift.sh : scan flush simulation of a netlist
# ============================================================================

# Usage: tools/scan_shift.sh NETLIST CELL_LIST PLUSARGS LOG
set -u
netlist=$1
cells=$2
plusargs=$3
log=$4

for file in "$netlist" "$cells" "$plusargs"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FAIL missing $file"
        exit 1
    fi
done

# Four-state, without timing: the kit models carry the flop delays
timeout 600 poppy sim -f "$cells" rtl/macros/*.sv "$netlist" tests/own/scan_shift_tb.sv \
    --top scan_shift_tb -nospecify $(cat "$plusargs") > "$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
    echo "SCAN FAIL simulation ended with status $status"
    exit 1
fi
