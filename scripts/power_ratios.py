#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and one-lane power against full load
# ============================================================================

import argparse
import json
import os
import re
import sys

IDLE_TARGET = 0.15
ONE_LANE_TARGET = 0.40

# Full load means every lane busy: each lane's gate must be open for this
# share of the full-load window at least
LANE_GATE_OPEN = 0.99
RUNS = ("idle", "onelane", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# Pins that no VCD entry can reach (port bits and constants) are a few per
# thousand. More than this means that the dump and the layout disagree.
UNANNOTATED_LIMIT = 0.02


class ReportError(Exception):
    pass


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()

    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise ReportError(f"{path}: no {group} line in the power report")
        try:
            groups[group] = [float(value) for value in match.groups()]
        except ValueError:
            raise ReportError(f"{path}: unreadable {group} line")

    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    window = re.search(r"^window (\d+) (\d+)", text, re.M)
    parasitics = re.search(r"^POWER parasitics: (.*)$", text, re.M)
    if not annotated or not unannotated or not window or not parasitics:
        raise ReportError(f"{path}: no annotation count, window or parasitics line")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    if unannotated > UNANNOTATED_LIMIT * (annotated + unannotated):
        raise ReportError(f"{path}: {unannotated} of {annotated + unannotated} pins have no activity")

    # Duty of each lane gate's enable, from the dump
    gates = {}
    for lane, duty, origin in re.findall(
            r"^POWER lane gate \\?g_lane\\?\[(\d+)\\?\]\.u_lane\.u_lane_gate\.u_cell \S+ (\S+) (\S+)$", text, re.M):
        if origin != "vcd":
            raise ReportError(f"{path}: lane {lane} gate activity is {origin}, not from the dump")
        gates[int(lane)] = float(duty)

    # Standard cells are everything but the SRAM macros and pads
    standard = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    return {
        "standard_cell_w": standard,
        "macro_w": groups["Macro"][3],
        "leakage_w": groups["Total"][2] - groups["Macro"][2],
        "groups_w": {group: values[3] for group, values in groups.items()},
        "window_ns": [int(window.group(1)), int(window.group(2))],
        "annotated_pins": annotated,
        "unannotated_pins": unannotated,
        "parasitics": parasitics.group(1),
        "lane_gates_open": gates,
    }


def bench_lanes(path):
    """Lane count that the testbench read from the block's ID."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path) as handle:
        found = re.findall(r"^FIGURE lanes (\d+)$", handle.read(), re.M)
    if not found:
        raise ReportError(f"{path}: no lane count printed")
    return int(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with RUN.power.log for each run")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    try:
        runs = {run: read_report(os.path.join(arguments.folder, f"{run}.power.log")) for run in RUNS}
        lanes = bench_lanes(os.path.join(arguments.folder, "workload.window.log"))
    except ReportError as error:
        print(f"FAIL power: {error}")
        return 1
    full = runs["workload"]["standard_cell_w"]
    if full <= 0:
        print("FAIL power: no full-load power")
        return 1

    idle_ratio = runs["idle"]["standard_cell_w"] / full
    one_lane_ratio = runs["onelane"]["standard_cell_w"] / full
    failures = []
    if idle_ratio > IDLE_TARGET:
        failures.append(f"idle at {100 * idle_ratio:.1f}% of full load, above {100 * IDLE_TARGET:.0f}%")
    if one_lane_ratio > ONE_LANE_TARGET:
        failures.append(f"one lane at {100 * one_lane_ratio:.1f}% of full load, above {100 * ONE_LANE_TARGET:.0f}%")
    gates = runs["workload"]["lane_gates_open"]
    if sorted(gates) != list(range(lanes)):
        failures.append(f"full load: lane gates of lanes {' '.join(map(str, sorted(gates))) or 'none'} in the "
                        f"report, {lanes} lanes by the testbench")
    for lane, duty in sorted(gates.items()):
        if duty < LANE_GATE_OPEN:
            failures.append(f"lane {lane} gate open for {100 * duty:.1f}% of the full-load window, "
                            f"under {100 * LANE_GATE_OPEN:.0f}%")

    with open(arguments.report, "w") as handle:
        json.dump({"runs": runs, "idle_ratio": round(idle_ratio, 4), "one_lane_ratio": round(one_lane_ratio, 4),
                   "targets": {"idle": IDLE_TARGET, "one_lane": ONE_LANE_TARGET, "lane_gate_open": LANE_GATE_OPEN},
                   "failures": failures, "pass": not failures}, handle, indent=2)

    print(f"{'Run':<10}{'Window (ns)':>18}{'Cells (mW)':>12}{'Leakage (mW)':>14}{'SRAM (mW)':>11}{'Ratio':>8}")
    for run in RUNS:
        figures = runs[run]
        start, end = figures["window_ns"]
        ratio = figures["standard_cell_w"] / full
        print(f"{run:<10}{start:>9} - {end:<6}{1e3 * figures['standard_cell_w']:>12.3f}"
              f"{1e3 * figures['leakage_w']:>14.4f}{1e3 * figures['macro_w']:>11.3f}{100 * ratio:>7.1f}%")
    print(f"parasitics: {runs['workload']['parasitics']}, typical corner")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} power ratios: idle {100 * idle_ratio:.1f}% (target at most {100 * IDLE_TARGET:.0f}%), "
          f"one lane {100 * one_lane_ratio:.1f}% (target at most {100 * ONE_LANE_TARGET:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
