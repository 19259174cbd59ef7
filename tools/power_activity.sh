#!/bin/sh
# ============================================================================
# power_activity.sh : testbench activity and typical power per run
# ============================================================================

# Usage: [BENCH_TB=TESTBENCH] tools/power_activity.sh NETLIST DEF CELL_LIST FOLDER [SPEF]
set -u
netlist=$1
def=$2
cells=$3
folder=$4
spef=${5:-}
bench=${BENCH_TB:-tb/griselinia_cs_tb.sv}
scope=power_activity_tb/bench/dut

for file in "$netlist" "$def" "$cells" "$bench" constraints/func.sdc; do
    if [ ! -f "$file" ]; then
        echo "POWER FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$folder"
rm -f "$folder"/*.power.log "$folder"/*.instances.txt

simulate() {
    timeout 600 poppy sim --threads 2 -f "$cells" rtl/macros/*.sv "$netlist" "$bench" \
        tests/own/power_activity_tb.sv --top power_activity_tb -nospecify "$@"
}

# ============================================================================
# One run: window, dump, pins, power
# ============================================================================

run() {
    test=$1
    base=$folder/$test

    # The first pass finds the window and must pass the testbench
    simulate +test=$test > $base.window.log 2>&1 || { echo "POWER FAIL $test: testbench run failed"; return 1; }
    grep -q "^BENCH PASS" $base.window.log || { echo "POWER FAIL $test: no BENCH PASS"; return 1; }
    start=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" { value = $3 } END { print value }' $base.window.log)
    end=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" { value = $3 } END { print value }' $base.window.log)
    if [ -z "$start" ] || [ -z "$end" ]; then
        echo "POWER FAIL $test: no window printed"
        return 1
    fi

    simulate +test=$test +window_start_ns=$start +window_end_ns=$end +activity_vcd=$base.nets.vcd \
        > $base.dump.log 2>&1 || { echo "POWER FAIL $test: dump run failed"; return 1; }
    python3 scripts/vcd_pins.py "$netlist" $base.nets.vcd --scope $scope --out $base.vcd \
        > $base.pins.log 2>&1 || { cat $base.pins.log; return 1; }
    rm -f $base.nets.vcd

    POWER_DEF=$def POWER_SDC=constraints/func.sdc POWER_VCD=$base.vcd POWER_SCOPE=$scope POWER_SPEF=$spef \
        POWER_INSTANCES=$base.instances.txt \
        timeout 600 laypnr -exit -no_init -threads 2 scripts/power_report.tcl > $base.power.log 2>&1 \
        || { echo "POWER FAIL $test: power report failed"; tail -n 20 $base.power.log; return 1; }
    rm -f $base.vcd
    echo "window $start $end" >> $base.power.log
    echo "$test: window $start to $end ns done"
}

# ============================================================================
# Three runs side by side
# ============================================================================

status=0
pids=""
for test in idle onelane workload; do
    run $test &
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid || status=1
done
exit $status
