#!/bin/sh
# ============================================================================
# power_activity.sh : testbench activity and typical power per run
# ============================================================================

# Usage: DESIGN_FILE=JSON FUNC_SDC=SDC [BENCH_TB=TESTBENCH] [POWER_RUNS=RUNS] \
#        [POWER_WINDOW_END=drain] tools/power_activity.sh NETLIST DEF CELL_LIST FOLDER [SPEF]
set -u
netlist=$1
def=$2
cells=$3
folder=$4
spef=${5:-}
bench=${BENCH_TB:-tb/griselinia_cs_tb.sv}
design_file=${DESIGN_FILE:-}
sdc=${FUNC_SDC:-}
scope=power_activity_tb/bench/dut

if [ -z "$design_file" ] || [ -z "$sdc" ]; then
    echo "POWER FAIL DESIGN_FILE and FUNC_SDC must name the design file and the functional constraints"
    exit 1
fi
for file in "$netlist" "$def" "$cells" "$bench" "$design_file" "$sdc"; do
    if [ ! -f "$file" ]; then
        echo "POWER FAIL missing $file"
        exit 1
    fi
done

# ============================================================================
# Period of the configuration
# ============================================================================

# The testbench runs at the design file's period, which must be the core_clk
# period of the constraints. They are compared before any simulation to fail
# a wrong pair at once.
period_ns=$(python3 -c 'import json, sys; print(float(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' \
    "$design_file" 2> /dev/null)
if [ -z "$period_ns" ]; then
    echo "POWER FAIL no clocks[0].period_ns in $design_file"
    exit 1
fi
bench_ps=$(awk -v period="$period_ns" 'BEGIN { printf "%d", period * 1000 + 0.5 }')

sdc_ps=$(awk '$1 == "create_clock" && / -name core_clk / {
    for (i = 2; i < NF; i++) if ($i == "-period") print $(i + 1)
}' "$sdc")
case $sdc_ps in
    "" | *[!0-9.]*)
        echo "POWER FAIL no single numeric core_clk period in $sdc"
        exit 1
        ;;
esac
if ! awk -v bench="$bench_ps" -v sdc="$sdc_ps" 'BEGIN { exit !(bench == sdc + 0) }'; then
    echo "POWER FAIL bench period $bench_ps ps differs from core_clk period $sdc_ps ps in $sdc"
    exit 1
fi
echo "power runs at $bench_ps ps, the core_clk period of $sdc"

runs=${POWER_RUNS:-idle onelane workload}
mkdir -p "$folder"
for test in $runs; do
    rm -f "$folder/$test.power.log" "$folder/$test.instances.txt"
done

simulate() {
    timeout 600 poppy sim --threads 2 -f "$cells" rtl/macros/*.sv "$netlist" "$bench" \
        tests/own/power_activity_tb.sv --top power_activity_tb -nospecify +period_ns=$period_ns "$@"
}

# The period that the testbench prints ("run NAME, seed N, period P ps")
ran_at_period() {
    ran=$(awk '$1 == "run" && $(NF - 2) == "period" && $NF == "ps" { print $(NF - 1) }' "$1")
    if [ -z "$ran" ]; then
        echo "POWER FAIL $test: no period printed in $1"
        return 1
    fi
    if [ "$ran" != "$bench_ps" ]; then
        echo "POWER FAIL $test: the testbench ran at $ran ps, not $bench_ps ps ($1)"
        return 1
    fi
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
    ran_at_period $base.window.log || return 1
    start=$(awk '$1 == "FIGURE" && $2 == "window_start_ns" { value = $3 } END { print value }' $base.window.log)
    end=$(awk '$1 == "FIGURE" && $2 == "window_end_ns" { value = $3 } END { print value }' $base.window.log)
    if [ -z "$start" ] || [ -z "$end" ]; then
        echo "POWER FAIL $test: no window printed"
        return 1
    fi

    # The lane-gate check's failing case ends the window a cycle before the
    # run's last, after the last trailer, so that it runs into the drain.
    if [ "${POWER_WINDOW_END:-}" = "drain" ]; then
        cycles=$(awk '$1 == "run" && $4 == "cycles," { print $3 }' $base.window.log)
        if [ -z "$cycles" ]; then
            echo "POWER FAIL $test: no cycle count printed"
            return 1
        fi
        end=$(awk -v cycles="$cycles" -v period="$period_ns" 'BEGIN { printf "%d", (cycles - 1) * period }')
        echo "$test: window end moved to $end ns, into the drain"
    fi

    simulate +test=$test +window_start_ns=$start +window_end_ns=$end +activity_vcd=$base.nets.vcd \
        > $base.dump.log 2>&1 || { echo "POWER FAIL $test: dump run failed"; return 1; }
    ran_at_period $base.dump.log || return 1
    python3 scripts/vcd_pins.py "$netlist" $base.nets.vcd --scope $scope --out $base.vcd \
        > $base.pins.log 2>&1 || { cat $base.pins.log; return 1; }
    rm -f $base.nets.vcd

    POWER_DEF=$def POWER_SDC=$sdc POWER_VCD=$base.vcd POWER_SCOPE=$scope POWER_SPEF=$spef \
        POWER_INSTANCES=$base.instances.txt \
        timeout 600 laypnr -exit -no_init -threads 2 scripts/power_report.tcl > $base.power.log 2>&1 \
        || { echo "POWER FAIL $test: power report failed"; tail -n 20 $base.power.log; return 1; }
    rm -f $base.vcd
    echo "window $start $end" >> $base.power.log
    echo "$test: window $start to $end ns done"
}

# ============================================================================
# Runs side by side
# ============================================================================

status=0
pids=""
for test in $runs; do
    run $test &
    pids="$pids $!"
done
for pid in $pids; do
    wait $pid || status=1
done
exit $status
