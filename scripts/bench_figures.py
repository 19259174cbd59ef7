#!/usr/bin/env python3
# ============================================================================
# bench_figures.py : two testbenches held to the same figures and errors
# ============================================================================

import argparse
import pathlib
import re
import sys

from bench_errors import read_runs, run_name

# lines that the testbench itself prints
BENCH_LINE = re.compile(r"^(run \S+|FIGURE \S+ |ERROR|BENCH |mixed stream: |too many errors)")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

def read_run(folder, number):
    """The testbench's lines of one run, or None when the run did not end."""
    log_path = folder / f"{number}.log"
    status_path = folder / f"{number}.status"
    if not log_path.is_file() or not status_path.is_file():
        return None, "no log or exit status"
    status = status_path.read_text().strip()
    if status != "0":
        return None, f"simulator ended with exit {status}"
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines()]
    lines = [line for line in lines if BENCH_LINE.match(line)]
    if not any(line.startswith("BENCH ") for line in lines):
        return None, "no BENCH PASS or BENCH FAIL line"
    return lines, None


def figures_of(lines):
    return [FIGURE.match(line).group(1) for line in lines if FIGURE.match(line)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a testbench's runs to another's, line for line.")
    parser.add_argument("reference", help="logs of tools/bench_runs.sh from the reference testbench")
    parser.add_argument("candidate", help="logs of the testbench under check, with the same runs")
    parser.add_argument("--figures", default="", help="figure names, with commas, that the runs must print")
    arguments = parser.parse_args()

    reference = pathlib.Path(arguments.reference)
    candidate = pathlib.Path(arguments.candidate)
    try:
        runs = read_runs(reference / "runs.txt")
        candidate_runs = read_runs(candidate / "runs.txt")
    except OSError as error:
        print(f"BENCH FIGURES FAIL: {error}")
        return 1
    if not runs:
        print(f"BENCH FIGURES FAIL: no run in {reference}")
        return 1
    if runs != candidate_runs:
        print(f"BENCH FIGURES FAIL: {reference} and {candidate} ran other plusargs")
        return 1

    faults = 0
    seen = set()
    passed = 0
    compared = 0
    for number, plusargs in enumerate(runs, start=1):
        name = run_name(plusargs)
        expected, fault = read_run(reference, number)
        if fault:
            print(f"fault      {name}: reference {fault}")
            faults += 1
            continue
        found, fault = read_run(candidate, number)
        if fault:
            print(f"fault      {name}: {fault}")
            faults += 1
            continue

        seen.update(figures_of(expected))
        compared += len(expected)
        if found != expected:
            faults += 1
            print(f"differs    {name}")
            for line in expected:
                if line not in found:
                    print(f"  reference only  {line}")
            for line in found:
                if line not in expected:
                    print(f"  candidate only  {line}")
            if sorted(found) == sorted(expected):
                print("  the same lines in another order")
            continue

        verdict = "BENCH PASS" if "BENCH PASS" in found else "failed under both"
        passed += verdict == "BENCH PASS"
        for line in found:
            if FIGURE.match(line) or line.startswith("ERROR"):
                print(f"alike      {name} | {line}")
        print(f"alike      {name} | {verdict}")

    wanted = [figure for figure in arguments.figures.split(",") if figure]
    for figure in wanted:
        if figure not in seen:
            print(f"no figure  {figure} in any run of {reference}")
            faults += 1

    if faults:
        print(f"BENCH FIGURES FAIL: {faults} of {len(runs)} runs or figures differ or did not end, "
              f"{candidate} against {reference}")
        return 1
    print(f"BENCH FIGURES PASS: {len(runs)} runs alike line for line ({compared} lines, {passed} passed, "
          f"{len(runs) - passed} failed alike), figures {', '.join(sorted(seen))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
