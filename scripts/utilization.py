#!/usr/bin/env python3
# ============================================================================
# utilization.py : core utilization and die aspect of a DEF
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

DIE_ASPECT = 5.0
ASPECT_TOLERANCE = 0.03
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")

# Filler and decap cells are left out, because the fill stage packs every
# free site and the figure would then read 100%.
FILL = ("FILLER", "DECAP")


class DefError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    if not rows:
        raise DefError(f"{path}: no ROW statements")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise DefError(f"{path}: COMPONENTS declares {section.group(1)}, {len(components)} read")
    return die, rows, components


def measure(path, sizes):
    """Area of every component but fill over the core box of the rows, by
    group, with the masters that have no LEF size."""
    die, rows, components = read_def(path)
    row_height = min(sizes[name][1] for name in sizes if name.startswith("TAPCELL"))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] + row[3] * row_height for row in rows))
    areas = collections.Counter()
    unknown = collections.Counter()
    for _, master in components:
        if master.startswith(FILL):
            continue
        if master not in sizes:
            unknown[master] += 1
            continue
        width, height = sizes[master]
        group = "macros" if master in MACROS else "taps" if master.startswith("TAPCELL") else "cells"
        areas[group] += width * height
    return die, core, areas, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--start", help="the same layout's DEF at the start of placement, whose utilization "
                        "is printed beside the final one")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.lef_dir, name) for name in CELL_LEFS]
    lefs += [os.path.join(arguments.lef_dir, f"{name}.lef") for name in MACROS]
    try:
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise DefError(f"missing LEF {missing[0]}")
        sizes = lef_sizes(lefs)
        die, core, areas, unknown = measure(arguments.def_file, sizes)
        start = measure(arguments.start, sizes) if arguments.start else None
    except (OSError, DefError) as error:
        print(f"FAIL utilization: {error}")
        return 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} components with no LEF size, such as {unknown.most_common(1)[0][0]}")

    # Start of placement: the cells with their scan flops, the spare cells,
    # the taps and the macros over the same core
    start_utilization = None
    if start:
        _, start_core, start_areas, start_unknown = start
        if start_unknown:
            failures.append(f"start: {sum(start_unknown.values())} components with no LEF size, "
                            f"such as {start_unknown.most_common(1)[0][0]}")
        if start_core != core:
            failures.append(f"start: core {' '.join(f'{value:.3f}' for value in start_core)} um differs from the "
                            f"final {' '.join(f'{value:.3f}' for value in core)}")
        else:
            start_utilization = sum(start_areas.values()) / core_area
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    utilization = sum(areas.values()) / core_area
    if abs(aspect - DIE_ASPECT) > DIE_ASPECT * ASPECT_TOLERANCE:
        failures.append(f"die aspect {aspect:.3f}:1 is not {DIE_ASPECT:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%")
    if utilization > 1.0:
        failures.append(f"utilization {100 * utilization:.1f}% exceeds the core")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump({
            "def": arguments.def_file,
            "die_um": [die_width, die_height],
            "core_um": [round(value, 3) for value in core],
            "area_um2": {group: round(area, 2) for group, area in areas.items()},
            "core_area_um2": round(core_area, 2),
            "utilization": round(utilization, 4),
            "start_def": arguments.start,
            "start_utilization": round(start_utilization, 4) if start_utilization is not None else None,
            "aspect": round(aspect, 4),
            "failures": failures,
            "pass": not failures,
        }, handle, indent=2)

    print(f"die       {die_width:10.3f} x {die_height:.3f} um, aspect {aspect:.3f}:1")
    print(f"core      {core[2] - core[0]:10.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    for group in ("cells", "taps", "macros"):
        print(f"{group:<10}{areas[group]:10.1f} um2")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    started = f" (started at {100 * start_utilization:.1f}%)" if start_utilization is not None else ""
    print(f"{verdict} utilization {100 * utilization:.1f}% of the core{started}, "
          f"die aspect {aspect:.2f}:1 (target {DIE_ASPECT:.0f}:1)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
