#!/bin/sh
# ============================================================================
# bench_runs.sh : every testbench run in the simulator, one log each
# ============================================================================

# Usage: tools/bench_runs.sh FOLDER TOP RUNS SOURCE...
# RUNS holds the plusargs of one run a line, and is kept as FOLDER/runs.txt.
# Run N writes FOLDER/N.log and its exit status to FOLDER/N.status.
set -u
folder=$1
top=$2
runs=$3
shift 3

if ! command -v poppy > /dev/null 2>&1; then
    echo "BENCH RUNS FAIL simulator poppy not found"
    exit 1
fi
for file in "$runs" "$@"; do
    if [ ! -f "$file" ]; then
        echo "BENCH RUNS FAIL missing $file"
        exit 1
    fi
done

rm -rf "$folder"
mkdir -p "$folder"
cp "$runs" "$folder/runs.txt"
printf '%s\n' "$@" > "$folder/sources.f"

# Registers start at 0. From an unknown start the lanes' assertions see an
# unknown reset at the first edge and fail, before the testbench's reset.
number=0
while IFS= read -r plusargs; do
    number=$((number + 1))
    timeout 300 poppy sim -f "$folder/sources.f" --top "$top" --threads 1 --build-threads 2 --x-initial 0 \
        $plusargs < /dev/null > "$folder/$number.log" 2>&1
    echo $? > "$folder/$number.status"
    echo "run $number ($plusargs): exit $(cat "$folder/$number.status"), $(grep -c '^ERROR' "$folder/$number.log") error lines"
done < "$folder/runs.txt"

if [ $number -eq 0 ]; then
    echo "BENCH RUNS FAIL no run in $runs"
    exit 1
fi
