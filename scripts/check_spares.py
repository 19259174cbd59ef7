#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare groups of a final DEF, with their reach and ties
# ============================================================================

# Reads the final DEF and the spare rows of the flow settings, and proves for
# every spare group that it holds the cells of the settings, unresized and
# fixed, that every input is tied to one of the group's own tie cells (the
# flop's clock pin alone on a clock net), that every output is open, and
# that every logic cell of the lanes, the ingest, the packer and the register
# file lies within the reach of a spare of each kind. The spare area must lie
# within its share of the standard-cell area. With --map, it also writes the
# spare map of the hand-off set.
#
# After a metal-only ECO, --used names the spares that carry its logic. Each
# of them must have every input and output connected, and no other spare may.
# The reach of the spares left is then reported and not held to the limit.

import argparse
import collections
import json
import os
import re
import sys

import numpy

CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Units whose logic cells the spares must reach, by instance path
UNITS = {
    "lanes": re.compile(r"^g_lane\\?\[\d+\\?\]\."),
    "ingest": re.compile(r"^u_slice_ingest\."),
    "packer": re.compile(r"^u_output_packer\."),
    "register file": re.compile(r"^u_register_file\."),
}

# Kinds that every group must hold, and the cells that serve each
REQUIRED = {
    "flop": re.compile(r"^SDFHx1_"),
    "nand": re.compile(r"^NAND2x"),
    "nor": re.compile(r"^NOR2x"),
    "inv": re.compile(r"^INVx"),
    "and-or-invert": re.compile(r"^(AOI|OAI)\d+x"),
    "exclusive-or": re.compile(r"^XN?OR2x"),
    "buffer": re.compile(r"^BUFx4_"),
    "tie high": re.compile(r"^TIEHIx"),
    "tie low": re.compile(r"^TIELOx"),
}
SHARE = (0.5, 2.0)


class InputError(Exception):
    pass


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    rows = re.search(r"^set spare_rows \{\n(.*?)\n\}", text, re.M | re.S)
    reach = re.search(r"^set spare_reach\s+([0-9.]+)", text, re.M)
    if not rows or not reach:
        raise InputError(f"{path}: no spare_rows or spare_reach")
    cells = []
    for line in rows.group(1).splitlines():
        pairs = re.findall(r"\{(\w+) (\w+)\}", line)
        if pairs:
            cells.append(pairs)
    if not cells:
        raise InputError(f"{path}: spare_rows holds no cells")
    return cells, float(reach.group(1))


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:1] == ["DIRECTION"]:
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[:1] == ["USE"]:
                    if words[1] in ("POWER", "GROUND"):
                        masters[name]["pins"].pop(pin, None)
                        pin = None
    return masters


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise InputError(f"{path}: no UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))

    cells = {}
    for statement in components.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match or not place:
            raise InputError(f"{path}: unread component: {statement[:80]}")
        cells[match.group(1)] = {
            "cell": match.group(2), "status": place.group(1),
            "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale, "orient": place.group(4),
        }

    # Pin to net, and each net's special use
    pins = {}
    uses = {}
    for statement in re.split(r";\s*\n", nets.group(1)):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        uses[name] = use.group(1) if use else "SIGNAL"
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
            pins[(instance, pin)] = name
    return cells, pins, uses


def centre(cell, masters):
    width, height = masters[cell["cell"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] + width / 2, cell["y"] + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings with spare_rows and spare_reach")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--report", required=True, help="JSON report")
    parser.add_argument("--map", help="spare map to write")
    parser.add_argument("--used", help="gate list of a metal-only ECO, its first column the used spares")
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        try:
            with open(arguments.used) as handle:
                lines = [line.split() for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL spares: {error}")
            return 1
        used = {words[0] for words in lines[1:]}
        if not used:
            print(f"FAIL spares: {arguments.used} names no spare")
            return 1

    try:
        rows, reach = read_settings(arguments.settings)
        lefs = [os.path.join(arguments.lef_dir, name) for name in CELL_LEFS]
        lefs += [os.path.join(arguments.lef_dir, f"{name}.lef") for name in MACROS]
        masters = read_lefs(lefs)
        cells, pins, uses = read_def(arguments.def_file)
    except (OSError, InputError) as error:
        print(f"FAIL spares: {error}")
        return 1
    unknown = sorted({cell["cell"] for cell in cells.values() if cell["cell"] not in masters})
    if unknown:
        print(f"FAIL spares: no LEF view of {', '.join(unknown[:5])}")
        return 1

    failures = []

    # ------------------------------------------------------------------------
    # Groups and their cells
    # ------------------------------------------------------------------------

    expected = {}
    counts = collections.Counter()
    for row in rows:
        for cell, kind in row:
            expected[f"{kind}{counts[kind]}"] = cell
            counts[kind] += 1
    for kind, pattern in REQUIRED.items():
        if not any(pattern.match(f"{cell}_") for cell in expected.values()):
            failures.append(f"settings: the spare rows hold no {kind}")

    groups = collections.defaultdict(dict)
    for name, cell in cells.items():
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            failures.append(f"{name}: a spare name of no group")
    if not groups:
        failures.append("no spare groups in the layout")
    for name in sorted(used - set(cells)):
        failures.append(f"{name} is listed as used and is no cell of the layout")

    for group, members in sorted(groups.items()):
        for slot, cell in expected.items():
            name = members.get(slot)
            if name is None:
                failures.append(f"spare_{group} has no {slot} ({cell})")
                continue
            master = cells[name]["cell"]
            if master != f"{cell}_ASAP7_75t_R":
                failures.append(f"{name} is {master}, not {cell}_ASAP7_75t_R")
            if cells[name]["status"] not in ("FIXED", "FIRM", "COVER"):
                failures.append(f"{name} is not fixed ({cells[name]['status']})")
        for slot in sorted(set(members) - set(expected)):
            failures.append(f"{members[slot]} is no cell of the spare rows")

    # ------------------------------------------------------------------------
    # Ties, clock and open outputs
    # ------------------------------------------------------------------------

    flop_clocks = {}
    for group, members in sorted(groups.items()):
        tie_nets = {}
        for slot, pin in (("tiehi0", "H"), ("tielo0", "L")):
            if slot in members:
                net = pins.get((members[slot], pin))
                if net is None:
                    failures.append(f"{members[slot]}/{pin} drives no net")
                else:
                    tie_nets[net] = members[slot]
        for slot, name in sorted(members.items()):
            cell = cells[name]
            if name in used:
                logic_pins = 0
                for pin, direction in sorted(masters[cell["cell"]]["pins"].items()):
                    net = pins.get((name, pin))
                    if net is None:
                        failures.append(f"{name}/{pin} is open, though the spare is used")
                    elif net not in tie_nets:
                        logic_pins += 1
                if logic_pins < 2:
                    failures.append(f"{name} is listed as used but carries no logic")
                continue
            for pin, direction in sorted(masters[cell["cell"]]["pins"].items()):
                net = pins.get((name, pin))
                if slot.startswith("tie"):
                    continue
                if direction == "OUTPUT":
                    if net is not None:
                        failures.append(f"{name}/{pin} is not open: it drives {net}")
                elif slot.startswith("flop") and pin == "CLK":
                    if net is None:
                        failures.append(f"{name}/CLK is open")
                    elif net in tie_nets or uses.get(net) != "CLOCK":
                        failures.append(f"{name}/CLK is on {net}, not on a clock net")
                    else:
                        flop_clocks[name] = net
                elif net is None:
                    failures.append(f"{name}/{pin} is open")
                elif net not in tie_nets:
                    failures.append(f"{name}/{pin} is on {net}, not on a tie cell of spare_{group}")
        # The tie nets reach nothing outside the group
        for net, tie in tie_nets.items():
            strangers = sorted(instance for (instance, _), other in pins.items()
                               if other == net and not instance.startswith(f"spare_{group}_"))
            if strangers:
                failures.append(f"{tie} also ties {strangers[0]}")

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------

    logic = {unit: [] for unit in UNITS}
    for name, cell in cells.items():
        if PHYSICAL.match(cell["cell"]) or cell["cell"] in MACROS:
            continue
        for unit, pattern in UNITS.items():
            if pattern.match(name):
                logic[unit].append(centre(cell, masters))
                break
    for unit, places in logic.items():
        if not places:
            failures.append(f"reach: no logic cells of the {unit} found")

    reach_figures = {}
    all_logic = numpy.array([place for places in logic.values() for place in places] or [(0.0, 0.0)])
    for kind, pattern in REQUIRED.items():
        spots = [centre(cells[name], masters) for members in groups.values() for name in members.values()
                 if pattern.match(cells[name]["cell"]) and name not in used]
        if not spots:
            failures.append(f"reach: no spare {kind} in the layout")
            continue
        spots = numpy.array(spots)
        worst = 0.0
        for unit, places in logic.items():
            if not places:
                continue
            places = numpy.array(places)
            distance = numpy.full(len(places), numpy.inf)
            for x, y in spots:
                distance = numpy.minimum(distance, numpy.abs(places[:, 0] - x) + numpy.abs(places[:, 1] - y))
            far = int(numpy.argmax(distance))
            worst = max(worst, float(distance[far]))
            if distance[far] > reach and not used:
                beyond = int(numpy.sum(distance > reach))
                failures.append(f"reach: {beyond} logic cells of the {unit} lie beyond {reach:g} um of a spare "
                                f"{kind}, the farthest {distance[far]:.2f} um at ({places[far][0]:.2f}, {places[far][1]:.2f})")
        reach_figures[kind] = round(worst, 2)

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------

    def area(cell):
        width, height = masters[cell["cell"]]["size"]
        return width * height

    standard = sum(area(cell) for cell in cells.values()
                   if not PHYSICAL.match(cell["cell"]) and cell["cell"] not in MACROS)
    spare = sum(area(cells[name]) for members in groups.values() for name in members.values())
    share = 100.0 * spare / standard if standard else 0.0
    if not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"area: spares take {share:.2f}% of the standard-cell area, not {SHARE[0]}% to {SHARE[1]}%")

    # ------------------------------------------------------------------------
    # Map and report
    # ------------------------------------------------------------------------

    if arguments.map:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.map)), exist_ok=True)
        with open(arguments.map, "w") as handle:
            handle.write("# Spare map of griselinia_cs, written by scripts/check_spares.py from the final DEF.\n")
            if used:
                handle.write("# Places are the lower-left corners in um. A free spare has every input tied to\n")
                handle.write("# the group's tie cells and every output open, but each flop's clock pin, on the\n")
                handle.write("# net given. A used spare carries metal-only ECO logic, whose nets the final\n")
                handle.write("# netlist gives.\n")
                handle.write("group,instance,cell,x_um,y_um,orient,clock_net,use\n")
            else:
                handle.write("# Places are the lower-left corners in um; every input is tied to the group's\n")
                handle.write("# tie cells and every output is open, but each flop's clock pin, on the net given.\n")
                handle.write("group,instance,cell,x_um,y_um,orient,clock_net\n")
            for group, members in sorted(groups.items()):
                for name in sorted(members.values(), key=lambda name: (cells[name]["y"], cells[name]["x"])):
                    cell = cells[name]
                    line = (f"spare_{group},{name},{cell['cell']},{cell['x']:.3f},{cell['y']:.3f},"
                            f"{cell['orient']},{flop_clocks.get(name, '')}")
                    if used:
                        line += ",used" if name in used else ",free"
                    handle.write(line + "\n")

    report = {
        "def": arguments.def_file, "groups": len(groups), "spare_cells": sum(len(m) for m in groups.values()),
        "spare_area_um2": round(spare, 3), "standard_cell_area_um2": round(standard, 3),
        "spare_share_pct": round(share, 3), "reach_um": None if used else reach, "farthest_um": reach_figures,
        "used": sorted(used),
        "logic_cells": {unit: len(places) for unit, places in logic.items()},
        "failures": failures, "pass": not failures,
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)

    print(f"spare groups: {len(groups)}, {report['spare_cells']} cells, {spare:.2f} um2, "
          f"{share:.2f}% of {standard:.2f} um2")
    if used:
        print(f"used spares: {len(used)}, {', '.join(sorted(used))}")
    print(f"farthest logic cell from a {'free ' if used else ''}spare of each kind: "
          + ", ".join(f"{kind} {value:.2f} um" for kind, value in reach_figures.items()))
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL {len(failures) - 40} more findings")
    held = "reach reported only" if used else f"reach {reach:g} um"
    print(f"{'FAIL' if failures else 'PASS'} spares: {len(groups)} groups, {held}, "
          f"{share:.2f}% of the standard-cell area")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
