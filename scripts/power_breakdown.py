#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of each run by unit
# ============================================================================

import argparse
import json
import os
import re
import sys

RUNS = ("idle", "onelane", "workload")
COLUMNS = ("internal", "switching", "leakage", "total")
LANE_CELL = re.compile(r"g_lane\[(\d+)\]\.u_lane\..*")

# Each figure is printed to seven digits, so a sum of them and the report's
# own total can each be off by half a unit in the last digit
RELATIVE_TOLERANCE = 1e-6
ABSOLUTE_TOLERANCE = 1e-9

# ============================================================================
# Units by instance name
# ============================================================================

# The first rule that matches a flat instance name gives its unit. A name
# that no rule matches fails the run, so that a renamed or new kind of cell
# cannot fall into the wrong row.
SRAM_RULES = (
    (r"u_slice_ingest\.g_staging\[(\d)\]\.u_sram\.u_macro", "Staging SRAM {}"),
    (r"g_lane\[(\d)\]\.u_lane\.u_sram\.u_macro", "Lane SRAM {}"),
)
CELL_RULES = (
    # clock gates, then the tree builder's buffers and the pads of early leaves
    (r".*_gate\.u_cell", "Clock tree"),
    (r"clkbuf_.*", "Clock tree"),
    (r"early_leaf_.*", "Clock tree"),

    # units of the RTL
    (r"g_lane\[(\d)\]\.u_lane\..*", "Lane {}"),
    (r"g_lane\[\d\]\.u_result_stage\..*", "Lane-pair stages"),
    (r"g_pair\[\d\]\..*", "Lane-pair stages"),
    (r"u_slice_ingest\..*", "Slice ingest"),
    (r"u_output_packer\..*", "Output packer"),
    (r"u_register_file\..*", "Register file"),
    (r"(u_clock_divider|u_reset_tree)\..*", "Clock divider, reset tree"),
    (r"u_configuration_stage\..*", "Configuration stage, top logic"),
    (r"_\d+_(_\d+)?", "Configuration stage, top logic"),

    # cells added in layout
    (r"hold\d+", "Hold buffers"),
    (r"(rebuffer|load_slew|remap)\d+", "Repair buffers"),
    (r"(input|output|scan_en_port)\d+", "Port buffers"),
    (r"spare_\d+_[a-z]+\d+", "Spare cells"),
    (r"(FILLER|TAP|PHY|DECAP)_.*", "Fill and taps"),
)
BLOCK_UNITS = (
    "Lane-pair stages", "Slice ingest", "Output packer", "Register file", "Clock divider, reset tree",
    "Configuration stage, top logic", "Clock tree", "Hold buffers", "Repair buffers", "Port buffers",
    "Spare cells", "Fill and taps")

# Clock tree by the clock that each part carries. A buffer's name holds the
# net that it was inserted on, and a gate's name holds its unit.
CLOCK_RULES = (
    (r"clkbuf_(?:leaf_)?[\d_]*?(?:f_)?clk", "Root tree (clk)"),
    (r"clkbuf_.*g_lane_(\d)__.*", "Lane {} gated clocks"),
    (r"g_lane\[(\d)\]\.u_lane\..*", "Lane {} gated clocks"),
    (r"clkbuf_.*u_output_packer_.*", "Packer gated clocks"),
    (r"u_output_packer\..*", "Packer gated clocks"),
    (r"clkbuf_.*u_slice_ingest_.*", "Ingest gated clocks"),
    (r"u_slice_ingest\..*", "Ingest gated clocks"),
    (r"clkbuf_.*u_register_file_.*", "Register file gated clocks"),
    (r"u_register_file\..*", "Register file gated clocks"),
    (r".*", "Other gated clocks"),
)
CLOCK_BLOCK_UNITS = ("Packer gated clocks", "Ingest gated clocks", "Register file gated clocks",
                     "Other gated clocks")


def units_of(lanes):
    """Rows of the cell, SRAM and clock tables for the layout's lanes."""
    return {"cell": tuple(f"Lane {lane}" for lane in lanes) + BLOCK_UNITS,
            "sram": ("Staging SRAM 0", "Staging SRAM 1") + tuple(f"Lane SRAM {lane}" for lane in lanes),
            "clock": ("Root tree (clk)",) + tuple(f"Lane {lane} gated clocks" for lane in lanes) + CLOCK_BLOCK_UNITS}


class BreakdownError(Exception):
    pass


def compile_rules(rules):
    return [(re.compile(pattern), label) for pattern, label in rules]


def match(rules, name):
    for pattern, label in rules:
        found = pattern.fullmatch(name)
        if found:
            return label.format(*found.groups())
    return None


# ============================================================================
# Reports
# ============================================================================

def read_summary(path, lanes):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()

    groups = {}
    for group in ("Macro", "Total"):
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            raise BreakdownError(f"{path}: no {group} line in the power report")
        try:
            groups[group] = dict(zip(COLUMNS, (float(value) for value in found.groups())))
        except ValueError:
            raise BreakdownError(f"{path}: unreadable {group} line")
    count = re.search(r"^POWER instances (\d+)", text, re.M)
    window = re.search(r"^window (\d+) (\d+)", text, re.M)
    if not count or not window:
        raise BreakdownError(f"{path}: no instance count or window line")

    # Duty of each lane gate's enable, which must come from the dump
    occupancy = {}
    for lane, duty, origin in re.findall(
            r"^POWER lane gate \\?g_lane\\?\[(\d)\\?\]\.u_lane\.u_lane_gate\.u_cell \S+ (\S+) (\S+)$", text, re.M):
        if origin != "vcd":
            raise BreakdownError(f"{path}: lane {lane} gate activity is {origin}, not from the dump")
        occupancy[int(lane)] = float(duty)
    if sorted(occupancy) != lanes:
        raise BreakdownError(f"{path}: lane gate duty found for lanes {sorted(occupancy)} of {len(lanes)}")
    return groups, int(count.group(1)), [int(window.group(1)), int(window.group(2))], occupancy


def read_instances(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing {path}")
    rows = []
    with open(path) as handle:
        header = [next(handle, "") for _ in range(3)]
        if not header[0].split()[:4] == ["Internal", "Switching", "Leakage", "Total"] or \
                not header[2].startswith("-"):
            raise BreakdownError(f"{path}: no per-instance table header")
        for number, line in enumerate(handle, 4):
            words = line.split()
            if len(words) != 5:
                raise BreakdownError(f"{path}:{number}: unreadable line '{line.strip()}'")
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable line '{line.strip()}'")
            rows.append((words[4].replace("\\", ""), values))
    return rows


# ============================================================================
# Grouping
# ============================================================================

def empty():
    return dict.fromkeys(COLUMNS, 0.0) | {"cells": 0}


def add(bucket, values):
    for column, value in zip(COLUMNS, values):
        bucket[column] += value
    bucket["cells"] += 1


def close(value, reference):
    return abs(value - reference) <= RELATIVE_TOLERANCE * abs(reference) + ABSOLUTE_TOLERANCE


def breakdown(folder, run, rules):
    rows = read_instances(os.path.join(folder, f"{run}.instances.txt"))

    # The lanes are those of the layout's instances
    lanes = sorted({int(found.group(1)) for found in (LANE_CELL.fullmatch(name) for name, _ in rows) if found})
    if lanes != list(range(len(lanes))) or not lanes:
        raise BreakdownError(f"{run}: lanes {lanes} in the instances, not 0 to n - 1")
    groups, count, window, occupancy = read_summary(os.path.join(folder, f"{run}.power.log"), lanes)
    if len(rows) != count:
        raise BreakdownError(f"{run}: {len(rows)} instances listed, {count} in the design")

    units = units_of(lanes)
    cells = {unit: empty() for unit in units["cell"]}
    srams = {unit: empty() for unit in units["sram"]}
    clocks = {unit: empty() for unit in units["clock"]}
    for name, values in rows:
        sram = match(rules["sram"], name)
        if sram:
            add(srams[sram], values)
            continue
        unit = match(rules["cell"], name)
        if unit not in cells:
            raise BreakdownError(f"{run}: no unit for instance {name}")
        add(cells[unit], values)
        if unit == "Clock tree":
            part = match(rules["clock"], name)
            if part not in clocks:
                raise BreakdownError(f"{run}: no clock part for instance {name}")
            add(clocks[part], values)

    # Every unit must be found, and the rows must give the report's totals
    for unit, bucket in list(cells.items()) + list(srams.items()):
        if bucket["cells"] == 0 and unit != "Fill and taps":
            raise BreakdownError(f"{run}: no instance of {unit}")
    for unit, bucket in srams.items():
        if bucket["cells"] != 1:
            raise BreakdownError(f"{run}: {bucket['cells']} instances taken as {unit}")
    for column in COLUMNS:
        standard = sum(bucket[column] for bucket in cells.values())
        memory = sum(bucket[column] for bucket in srams.values())
        if not close(memory, groups["Macro"][column]):
            raise BreakdownError(f"{run}: SRAM {column} power adds up to {1e3 * memory:.6f} mW, "
                                 f"the report's Macro line gives {1e3 * groups['Macro'][column]:.6f} mW")
        if not close(standard + memory, groups["Total"][column]):
            raise BreakdownError(f"{run}: {column} power of the units adds up to "
                                 f"{1e3 * (standard + memory):.6f} mW, the report's Total line gives "
                                 f"{1e3 * groups['Total'][column]:.6f} mW")

    standard = {column: sum(bucket[column] for bucket in cells.values()) for column in COLUMNS}
    if standard["total"] <= 0:
        raise BreakdownError(f"{run}: no standard-cell power")
    return {"lanes": lanes, "window_ns": window, "instances": count, "lane_occupancy": occupancy, "units": cells,
            "srams": srams, "clock_tree": clocks, "standard_cells": standard, "report": groups}


# ============================================================================
# Tables
# ============================================================================

def unit_table(run, figures):
    total = figures["report"]["Total"]["total"]
    start, end = figures["window_ns"]
    print(f"{run}: window {start} to {end} ns, {figures['instances']} instances, lane gates open "
          + ", ".join(f"{100 * figures['lane_occupancy'][lane]:.1f}%" for lane in figures["lanes"]))
    print(f"  {'Unit':<32}{'Cells':>7}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>9}{'Share':>8}")

    def line(label, bucket, cells=True):
        count = f"{bucket['cells']:>7}" if cells else " " * 7
        print(f"  {label:<32}{count}" + "".join(f"{1e3 * bucket[column]:>{width}.4f}"
              for column, width in zip(COLUMNS, (10, 11, 10, 9))) + f"{100 * bucket['total'] / total:>7.1f}%")

    for unit in figures["units"]:
        line(unit, figures["units"][unit])
    line("Standard cells", figures["standard_cells"], cells=False)
    for unit in figures["srams"]:
        line(f"{unit} (estimate)", figures["srams"][unit])
    line("Total", figures["report"]["Total"], cells=False)
    print()


def comparison(runs):
    idle, one, full = (runs[run] for run in RUNS)
    lanes = len(full["lanes"])
    share = {2: "a half", 3: "a third", 4: "a quarter"}.get(lanes, f"1/{lanes}")
    print("Dynamic power by unit (mW), standard-cell leakage apart. Excess is the one-lane figure less")
    print(f"idle and less {share} of the rise from idle to full load.")
    print(f"  {'Unit':<32}{'Idle':>9}{'One lane':>10}{'Workload':>10}{'Excess':>9}")

    def line(label, values):
        excess = values[1] - values[0] - (values[2] - values[0]) / lanes
        print(f"  {label:<32}" + "".join(f"{1e3 * value:>{width}.3f}" for value, width in
                                          zip(values, (9, 10, 10))) + f"{1e3 * excess:>9.3f}")
        return excess

    for unit in full["units"]:
        if unit != "Fill and taps":
            line(unit, [figures["units"][unit]["total"] - figures["units"][unit]["leakage"]
                        for figures in (idle, one, full)])
    line("Leakage, standard cells", [figures["standard_cells"]["leakage"] for figures in (idle, one, full)])
    gap = line("Standard cells", [figures["standard_cells"]["total"] for figures in (idle, one, full)])
    line("SRAMs (estimate)", [sum(bucket["total"] for bucket in figures["srams"].values())
                              for figures in (idle, one, full)])
    print()

    print("Clock tree by the clock carried (mW)")
    print(f"  {'Part':<32}{'Cells':>7}{'Idle':>9}{'One lane':>10}{'Workload':>10}")
    for unit in full["clock_tree"]:
        print(f"  {unit:<32}{idle['clock_tree'][unit]['cells']:>7}" + "".join(
            f"{1e3 * figures['clock_tree'][unit]['total']:>{width}.3f}"
            for figures, width in zip((idle, one, full), (9, 10, 10))))
    print()

    full_cells = full["standard_cells"]["total"]
    idle_ratio = idle["standard_cells"]["total"] / full_cells
    one_ratio = one["standard_cells"]["total"] / full_cells
    scaled = idle_ratio + (1 - idle_ratio) / lanes
    busy_one = sum(one["lane_occupancy"].values())
    busy_full = sum(full["lane_occupancy"].values())
    occupied = idle_ratio + (1 - idle_ratio) * busy_one / busy_full
    print(f"standard cells: idle {100 * idle_ratio:.1f}%, one lane {100 * one_ratio:.1f}% of full load")
    print(f"  in proportion to {lanes} busy lanes: {100 * scaled:.1f}% "
          f"(measured {100 * gap / full_cells:+.1f} points)")
    print(f"  busy lanes, from the lane gates: {busy_one:.2f} in one lane, {busy_full:.2f} at full load, "
          f"which gives {100 * occupied:.1f}%")
    return {"idle_ratio": round(idle_ratio, 4), "one_lane_ratio": round(one_ratio, 4),
            "one_lane_in_proportion": round(scaled, 4), "busy_lanes_one_lane": round(busy_one, 3),
            "busy_lanes_full_load": round(busy_full, 3), "one_lane_by_occupancy": round(occupied, 4)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with RUN.power.log and RUN.instances.txt for each run")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    rules = {"sram": compile_rules(SRAM_RULES), "cell": compile_rules(CELL_RULES),
             "clock": compile_rules(CLOCK_RULES)}
    try:
        runs = {run: breakdown(arguments.folder, run, rules) for run in RUNS}
        lanes = {run: figures["lanes"] for run, figures in runs.items()}
        if len({tuple(value) for value in lanes.values()}) != 1:
            raise BreakdownError(f"the runs' instances hold other lanes: {lanes}")
    except BreakdownError as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    for run in RUNS:
        unit_table(run, runs[run])
    ratios = comparison(runs)
    with open(arguments.report, "w") as handle:
        json.dump({"runs": runs, **ratios, "unit": "W", "corner": "typical",
                   "estimates": "SRAM figures rest on typical-only views"}, handle, indent=2)
    print(f"PASS power breakdown: units add up to the report's totals in all {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
