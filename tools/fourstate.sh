#!/bin/sh
# ============================================================================
# fourstate.sh : reset from an all-unknown start
# ============================================================================

# Usage: tools/fourstate.sh NETLIST CELL_LIST LOG
set -u
netlist=$1
cells=$2
log=$3

for file in "$netlist" "$cells"; do
    if [ ! -f "$file" ]; then
        echo "FOURSTATE FAIL missing $file"
        exit 1
    fi
done

# Registers, latches and memories start at X, which is the simulator's own
# start; no random or zero start is asked for.
timeout 600 poppy sim -f "$cells" rtl/macros/*.sv "$netlist" tests/own/fourstate_tb.sv \
    --top fourstate_tb -nospecify > "$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$log"; then
    echo "FOURSTATE FAIL simulation ended with status $status"
    exit 1
fi
