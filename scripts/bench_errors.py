#!/usr/bin/env python3
# ============================================================================
# bench_errors.py : testbench error lines held to an expected list
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

BENCH_ERROR = re.compile(r"^ERROR edge \d+ \([0-9.]+ ns\): (.*)$")
BENCH_END = re.compile(r"^BENCH (PASS|FAIL: (\d+) errors in run \S+)$")
SEPARATOR = " | "


def run_name(plusargs):
    """Run name as the sign-off command gives it, such as test=random,seed=1."""
    words = [word.lstrip("+") for word in plusargs.split()]
    return ",".join(word for word in words if not word.startswith("period_ns="))


def read_runs(path):
    lines = [line.strip() for line in pathlib.Path(path).read_text().splitlines()]
    return [line for line in lines if line]


# ----------------------------------------------------------------------------
# Runs file
# ----------------------------------------------------------------------------

def write_runs(design_path):
    design = json.loads(pathlib.Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        raise ValueError(f"{design_path} lists no testbench run")
    for plusargs in runs:
        print(f"{plusargs} +period_ns={period}")


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

def collect(folder, runs):
    """Error lines of every run, and the faults that make a run unreadable."""
    found = collections.Counter()
    faults = []
    for number, plusargs in enumerate(runs, start=1):
        name = run_name(plusargs)
        log_path = folder / f"{number}.log"
        status_path = folder / f"{number}.status"
        if not log_path.is_file() or not status_path.is_file():
            faults.append(f"{name}: no log or exit status")
            continue

        status = status_path.read_text().strip()
        if status == "124":
            faults.append(f"{name}: did not end within the time-out")
        elif status != "0":
            faults.append(f"{name}: simulator ended with exit {status}")

        errors = 0
        end = None
        for line in log_path.read_text(errors="replace").splitlines():
            match = BENCH_ERROR.match(line)
            if match:
                found[name + SEPARATOR + match.group(1)] += 1
                errors += 1
            elif line.startswith("ERROR"):
                found[name + SEPARATOR + "simulator: " + line] += 1
            elif BENCH_END.match(line):
                end = BENCH_END.match(line)

        if end is None:
            faults.append(f"{name}: no BENCH PASS or BENCH FAIL line")
        elif end.group(2) is not None and int(end.group(2)) != errors:
            faults.append(f"{name}: {end.group(2)} errors counted, {errors} error lines in the log")
        elif end.group(2) is None and errors:
            faults.append(f"{name}: BENCH PASS after {errors} error lines")
    return found, faults


def read_expected(path):
    expected = collections.Counter()
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if SEPARATOR not in line:
            raise ValueError(f"{path}: no run before '{SEPARATOR.strip()}' in: {line}")
        expected[line.strip()] += 1
    return expected


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs_parser = commands.add_parser("runs", help="print each run's plusargs from a design.json")
    runs_parser.add_argument("design")
    compare_parser = commands.add_parser("compare", help="hold the runs' error lines to a list")
    compare_parser.add_argument("folder", help="logs of tools/bench_runs.sh")
    compare_parser.add_argument("expected", help="expected lines, 'RUN | MESSAGE' each")
    arguments = parser.parse_args()

    try:
        if arguments.command == "runs":
            write_runs(arguments.design)
            return 0

        folder = pathlib.Path(arguments.folder)
        runs = read_runs(folder / "runs.txt")
        found, faults = collect(folder, runs)
        expected = read_expected(arguments.expected)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"BENCH ERRORS FAIL: {error}")
        return 1

    missing = expected - found
    extra = found - expected
    for fault in faults:
        print(f"fault      {fault}")
    for line in sorted(missing.elements()):
        print(f"missing    {line}")
    for line in sorted(extra.elements()):
        print(f"not listed {line}")

    total = sum(found.values())
    if faults or missing or extra:
        print(f"BENCH ERRORS FAIL: {len(faults)} faults, {sum(missing.values())} lines missing, "
              f"{sum(extra.values())} not listed, in {len(runs)} runs of {folder}")
        return 1
    print(f"BENCH ERRORS PASS: {total} error lines as listed in {arguments.expected}, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
