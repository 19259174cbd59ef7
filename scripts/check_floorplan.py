#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed DEF
# ============================================================================

import argparse
import collections
import json
import re
import subprocess
import sys

from check_abstract import LefError, microns, read_abstract

# ============================================================================
# Targets
# ============================================================================

START_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
DIE_ASPECT = 5.0
ASPECT_TOLERANCE = 0.03
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = 7
REPEATERS = ("BUF", "HB", "INV")

# Two staging SRAMs flank the centre column, and each lane has one SRAM. The
# lanes come from the placed netlist.
STAGING_SRAM = "fakeram_256x64"
LANE_SRAM = "fakeregfile_128x64"
STAGING_SRAMS = 2
MACROS = (STAGING_SRAM, LANE_SRAM)

PIN_SIDES = [
    (r"s_axis_", "south"),
    (r"clk$", "south"),
    (r"m_axis_", "north"),
    (r"s_axil_", "west"),
    (r"rst_n$", "west"),
    (r"reg_clk_phase$", "west"),
    (r"scan_", "east"),
]

# ============================================================================
# Inputs
# ============================================================================


def read_settings(path):
    names = [
        "core_utilization", "die_aspect", "signal_layers", "clock_layers", "scan_chains",
        "macro_halo_pins", "macro_halo_sides", "tech_lef", "cell_lefs", "macro_lefs",
        "pin_layer_horizontal", "pin_layer_vertical", "liberty_slow", "liberty_fast",
        "die_width", "die_height", "frozen_floorplan", "west_lanes",
    ]
    # Patterns are read as they stand, since a list join would take their
    # backslashes
    patterns = ["lane_pattern"]
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name}\\t[join [set {name}] {{ }}]"\n' for name in names
    ) + "".join(f'puts "{name}\\t[set {name}]"\n' for name in patterns)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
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


def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            continue
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        components[match.group(1)] = (match.group(2), location)

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins.setdefault(name, (
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            layer.group(1) if layer else None,
            use.group(1) if use else "SIGNAL",
        ))

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x = int(match.group(6)) / units
        rows.append((x, y, x + count_x * step_x, count_y))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows}


def read_pin_shapes(path):
    """Shapes of each pin from the die's lower-left corner, in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0 = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text).groups())
    pins = {}
    for statement in def_statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes, problem = [], None
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                problem = "is not placed"
                continue
            # Pins on the die's edges are placed N, and no other orientation is read
            if place.group(3) != "N":
                problem = f"is placed {place.group(3)}, not N"
                continue
            x, y = int(place.group(1)) - x0, int(place.group(2)) - y0
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (int(value) for value in box)
                shapes.append((layer, x + min(left, right), y + min(bottom, top),
                               x + max(left, right), y + max(bottom, top)))
        pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes), problem)
    return units, pins


def layer_range(text):
    low, _, high = text.partition("-")
    return int(low.lstrip("M")), int((high or low).lstrip("M"))


# ============================================================================
# Checks
# ============================================================================


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def check_settings(checks, settings):
    checks.expect(abs(float(settings["core_utilization"]) - START_UTILIZATION) < 1e-6,
                  f"settings: starting utilization {settings['core_utilization']}, not {START_UTILIZATION}")
    checks.expect(abs(float(settings["die_aspect"]) - DIE_ASPECT) < 1e-6,
                  f"settings: die aspect {settings['die_aspect']}, not {DIE_ASPECT}")
    checks.expect(int(settings["scan_chains"]) == SCAN_CHAINS,
                  f"settings: {settings['scan_chains']} scan chains, not {SCAN_CHAINS}")
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name])
        checks.expect(1 <= low <= high <= TOP_SIGNAL_LAYER,
                      f"settings: {name} {settings[name]} leave M1 to M{TOP_SIGNAL_LAYER}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        checks.expect(layer_range(settings[name])[1] <= TOP_SIGNAL_LAYER,
                      f"settings: {name} {settings[name]} lies above M{TOP_SIGNAL_LAYER}")


def check_start(checks, start, sizes, max_start=None):
    x0, y0, x1, y1 = start["die"]
    width, height = x1 - x0, y1 - y0
    area = sum(sizes[master][0] * sizes[master][1]
               for master, _ in start["components"].values() if master in sizes)
    utilization = area / (width * height)
    if max_start is not None:
        checks.expect(utilization <= max_start, f"start: utilization {100 * utilization:.1f}%, "
                                                f"above {100 * max_start:.0f}% at the frozen outline")
        return utilization, width, height
    checks.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"start: utilization {100 * utilization:.1f}%, not {100 * START_UTILIZATION:.0f}%")
    checks.expect(abs(width / height - DIE_ASPECT) <= DIE_ASPECT * ASPECT_TOLERANCE,
                  f"start: die {width:.2f} x {height:.2f} um is not {DIE_ASPECT:.0f}:1")
    return utilization, width, height


def check_frozen(checks, frozen, layouts, placed_path):
    """Die and signal pins against a frozen abstract; the count of pins in place."""
    units = frozen["units"]
    width, _, height = frozen["header"]["SIZE"]
    for label, layout in layouts:
        x0, y0, x1, y1 = layout["die"]
        checks.expect(round((x1 - x0) * units) == width and round((y1 - y0) * units) == height,
                      f"outline: {label} die {x1 - x0:.3f} x {y1 - y0:.3f} um, not the frozen "
                      f"{width / units:.3f} x {height / units:.3f}")

    def_units, pins = read_pin_shapes(placed_path)
    expected = {name: [(shape[0], *(round(value * def_units / units) for value in shape[1:]))
                       for shape in pin["shapes"]]
                for name, pin in frozen["pins"].items() if pin.get("USE", "SIGNAL") == "SIGNAL"}
    in_place = 0
    for name, (use, shapes, problem) in sorted(pins.items()):
        if use != "SIGNAL":
            continue
        if name not in expected or problem:
            checks.expect(False, f"pins: {name} {problem or 'is not in the frozen abstract'}")
            continue
        text = [", ".join(f"{layer} {' '.join(microns(value, def_units) for value in box)}" for layer, *box in entry)
                for entry in (shapes, expected[name])]
        checks.expect(shapes == sorted(expected[name]),
                      f"pins: {name} lies off its frozen place: {text[0] or 'no shape'} um, the abstract's {text[1]}")
        in_place += shapes == sorted(expected[name])
    for name in sorted(set(expected) - set(pins)):
        checks.expect(False, f"pins: {name} of the frozen abstract is not in the DEF")
    return in_place, len(expected)


def read_lanes(placed, settings):
    """Lanes of the placed netlist, and those that the settings put west of
    the centre column, west to east, as the floorplan script orders them."""
    pattern = re.compile(settings["lane_pattern"])
    lanes = sorted({int(found.group(1)) for found in (pattern.match(name) for name, (master, _) in
                                                      placed["components"].items() if master not in MACROS)
                    if found})
    named = settings["west_lanes"].split()
    west = [int(word) if word.isdigit() else word for word in named] if named else lanes[:len(lanes) // 2]
    east = [lane for lane in lanes if lane not in west]
    return {"lanes": lanes, "west": west, "east": east, "pattern": pattern}


def check_outline(checks, settings, layouts):
    """Die of each layout against the outline that the settings fix."""
    width, height = float(settings["die_width"]), float(settings["die_height"])
    for label, layout in layouts:
        x0, y0, x1, y1 = layout["die"]
        checks.expect(abs(x1 - x0 - width) < 1e-3 and abs(y1 - y0 - height) < 1e-3,
                      f"outline: {label} die {x1 - x0:.3f} x {y1 - y0:.3f} um, not the settings' "
                      f"{width:.3f} x {height:.3f}")


def macro_boxes(placed, sizes):
    boxes = {}
    for name, (master, location) in placed["components"].items():
        if master in MACROS and location:
            x, y, orient = location
            width, height = sizes[master]
            boxes[name] = (master, x, y, x + width, y + height, orient)
    return boxes


def check_macros(checks, placed, sizes, settings, legal, lanes):
    x0, y0, x1, y1 = placed["die"]
    boxes = macro_boxes(placed, sizes)
    counts = collections.Counter(box[0] for box in boxes.values())
    for master, count in ((STAGING_SRAM, STAGING_SRAMS), (LANE_SRAM, len(lanes["lanes"]))):
        checks.expect(counts[master] == count, f"macros: {counts[master]} {master}, not {count}")

    # Columns from west to east: register file, the west lanes, the centre
    # column between the staging SRAMs, the east lanes
    staging = sorted((box[1], box[3], name) for name, box in boxes.items() if box[0] == STAGING_SRAM)
    if len(staging) == STAGING_SRAMS:
        centre_west, centre_east = staging[0][0], staging[-1][1]
    else:
        centre_west = centre_east = (x0 + x1) / 2
    lane_of = {}
    for name, box in boxes.items():
        found = lanes["pattern"].match(name)
        if box[0] == LANE_SRAM and found:
            lane_of[name] = int(found.group(1))

    for name, (master, left, bottom, right, top, orient) in sorted(boxes.items()):
        # MY turns the west pin edge to the east. The west staging SRAM and
        # the SRAMs of the west lanes face east, towards their logic.
        if master == STAGING_SRAM:
            faces_east = bool(staging) and name == staging[0][2]
        else:
            faces_east = lane_of.get(name) in lanes["west"]
        expected = "FN" if faces_east else "N"
        checks.expect(orient == expected, f"macros: {name} is {orient}, its pins must face the centre ({expected})")
        if master == STAGING_SRAM:
            checks.expect(abs(bottom - y0) < 1e-3, f"macros: staging SRAM {name} is not flush with the south edge")
        else:
            checks.expect(abs(top - y1) < 1e-3, f"macros: lane SRAM {name} is not flush with the north edge")
        checks.expect(left >= x0 and right <= x1 and bottom >= y0 and top <= y1,
                      f"macros: {name} leaves the die")

    placed_lanes = sorted((boxes[name][1], lane) for name, lane in lane_of.items())
    order = [lane for _, lane in placed_lanes]
    expected_order = lanes["west"] + lanes["east"]
    checks.expect(order == expected_order,
                  f"macros: lane SRAMs of lanes {' '.join(map(str, order))} from west to east, "
                  f"not {' '.join(map(str, expected_order))}")
    west = sorted(lane for name, lane in lane_of.items() if boxes[name][3] <= centre_west + 1e-3)
    east = sorted(lane for name, lane in lane_of.items() if boxes[name][1] >= centre_east - 1e-3)
    unknown = [lane for lane in lanes["west"] if lane not in lanes["lanes"]]
    if unknown:
        message = (f"settings: west_lanes names {' '.join(map(str, unknown))}, not a lane of the netlist's "
                   f"{' '.join(map(str, lanes['lanes']))}")
    else:
        message = (f"macros: lane SRAMs west of the centre column are of lanes {' '.join(map(str, west)) or 'none'}, "
                   f"the settings put lanes {' '.join(map(str, lanes['west'])) or 'none'} there")
    checks.expect(not unknown and west == sorted(lanes["west"]) and east == sorted(lanes["east"]), message)

    # Keep-outs: no row inside a macro's halo, and once legalized no cell
    halo = max(float(settings["macro_halo_pins"]), float(settings["macro_halo_sides"]))
    for name, (master, left, bottom, right, top, orient) in boxes.items():
        keep_out = (left - halo + 1e-3, bottom - halo + 1e-3, right + halo - 1e-3, top + halo - 1e-3)
        rows_inside = [row for row in placed["rows"]
                       if row[0] < keep_out[2] and row[2] > keep_out[0] and keep_out[1] < row[1] < keep_out[3]]
        checks.expect(not rows_inside, f"keep-out: {len(rows_inside)} rows inside the halo of {name}")
        if not legal:
            continue
        cells_inside = 0
        for cell, (cell_master, location) in placed["components"].items():
            if cell_master in MACROS or not location or cell_master not in sizes:
                continue
            width, height = sizes[cell_master]
            cx, cy = location[0] + width / 2, location[1] + height / 2
            if keep_out[0] < cx < keep_out[2] and keep_out[1] < cy < keep_out[3]:
                cells_inside += 1
        checks.expect(cells_inside == 0, f"keep-out: {cells_inside} cells inside the halo of {name}")
    return boxes, lane_of


def check_pins(checks, placed, boxes, lanes, lane_of):
    x0, y0, x1, y1 = placed["die"]
    staging = sorted((box[1], box[3]) for box in boxes.values() if box[0] == STAGING_SRAM)
    # The result pins lie over the centre column, between the SRAMs of the
    # last west lane and the first east lane
    edges = {lane: (boxes[name][1], boxes[name][3]) for name, lane in lane_of.items()}
    north_west = edges[lanes["west"][-1]][1] if lanes["west"] and lanes["west"][-1] in edges else x0
    north_east = edges[lanes["east"][0]][0] if lanes["east"] and lanes["east"][0] in edges else x1
    spans = {
        "south": (staging[0][1], staging[-1][0]) if len(staging) == STAGING_SRAMS else (x0, x1),
        "north": (north_west, north_east),
    }
    for name, (location, layer, use) in placed["pins"].items():
        if use in ("POWER", "GROUND"):
            checks.expect(layer == "M9", f"pins: supply pin {name} on {layer}, not M9")
            continue
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        checks.expect(side is not None, f"pins: {name} has no side")
        if side is None or location is None:
            checks.expect(location is not None, f"pins: {name} is not placed")
            continue
        x, y = location
        found = {"south": abs(y - y0) < 0.1, "north": abs(y - y1) < 0.1,
                 "west": abs(x - x0) < 0.1, "east": abs(x - x1) < 0.1}
        checks.expect(found[side], f"pins: {name} is not on the {side} edge")
        if side in spans and found[side]:
            low, high = spans[side]
            checks.expect(low <= x <= high, f"pins: {name} at {x:.2f} um is outside the centre span")
        checks.expect(layer_range(layer)[1] <= TOP_SIGNAL_LAYER, f"pins: {name} on {layer}")


def check_chains(checks, placed):
    components = placed["components"]
    # Spare flops, named spare_*, belong on no chain
    spares = {name for name, (master, _) in components.items()
              if master.startswith("SDFH") and name.startswith("spare_")}
    scan_flops = {name for name, (master, _) in components.items()
                  if master.startswith("SDFH") and name not in spares}
    repeaters = {name for name, (master, _) in components.items() if master.startswith(REPEATERS)}
    terminals_of = placed["nets"]
    output_of = {}
    for net, terminals in terminals_of.items():
        for instance, pin in terminals:
            if (instance in scan_flops and pin == "QN") or (instance in repeaters and pin == "Y"):
                output_of[instance] = net

    # The next link of a chain: the scan inputs and scan output port that a
    # net reaches, through the buffers that repair puts on it
    def reached(net):
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in terminals_of.get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI" and (instance in scan_flops or instance in spares):
                    found.append((instance, pin))
                elif instance in repeaters and pin == "A" and instance in output_of:
                    pending.append(output_of[instance])
        return found

    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        net = next((net for net, terminals in terminals_of.items() if ("PIN", port) in terminals), None)
        if net is None:
            checks.expect(False, f"chains: {port} drives no net")
            continue
        length = 0
        ended = False
        while net is not None:
            links = reached(net)
            if links == [("PIN", f"scan_out[{chain}]")]:
                ended = True
                break
            if len(links) != 1 or links[0][0] == "PIN" or links[0][0] in seen:
                break
            flop = links[0][0]
            seen.add(flop)
            length += 1
            net = output_of.get(flop)
        checks.expect(ended, f"chains: chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)

    checks.expect(len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1,
                  f"chains: lengths {lengths} differ by more than one flop")
    checks.expect(seen >= scan_flops,
                  f"chains: {len(scan_flops - seen)} scan flops are on no chain")
    checks.expect(not seen & spares,
                  f"chains: {len(seen & spares)} spare flops are on a chain, such as {min(seen & spares, default='')}")
    checks.expect(bool(spares), "chains: no spare flops found")
    print(f"chains: {len(seen & scan_flops)} of {len(scan_flops)} scan flops on a chain, "
          f"{len(spares - seen)} of {len(spares)} spare flops on none")
    return lengths


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--start", required=True, help="DEF before placement, scan flops swapped")
    parser.add_argument("--placed", required=True, help="placed DEF with the chains stitched")
    parser.add_argument("--legal", action="store_true", help="the placed DEF is legalized")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--frozen-lef", help="abstract whose outline and pins the layout must keep")
    parser.add_argument("--max-start", type=float, help="highest start utilization at the frozen outline, "
                        "in place of the starting utilization's target")
    arguments = parser.parse_args()
    if arguments.max_start is not None and arguments.frozen_lef is None:
        parser.error("--max-start needs --frozen-lef")

    settings = read_settings(arguments.settings)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["macro_lefs"].split()]
    sizes = read_lef_sizes(lefs)
    start = read_def(arguments.start)
    placed = read_def(arguments.placed)

    frozen = None
    if arguments.frozen_lef:
        try:
            frozen = read_abstract(arguments.frozen_lef)
        except (LefError, OSError) as error:
            print(f"FAIL frozen abstract: {error}")
            return 1

    checks = Checks()
    check_settings(checks, settings)
    utilization, width, height = check_start(checks, start, sizes, arguments.max_start)
    if frozen:
        in_place, signal_pins = check_frozen(checks, frozen, [("start", start), ("placed", placed)], arguments.placed)
    if settings["die_width"] and settings["die_height"]:
        check_outline(checks, settings, [("start", start), ("placed", placed)])
    lanes = read_lanes(placed, settings)
    boxes, lane_of = check_macros(checks, placed, sizes, settings, arguments.legal, lanes)
    check_pins(checks, placed, boxes, lanes, lane_of)
    lengths = check_chains(checks, placed)

    figures = {
        "die_um": [round(width, 3), round(height, 3)],
        "start_utilization_pct": round(100 * utilization, 2),
        "chain_lengths": lengths,
        "checks_passed": checks.passes,
        "checks_failed": len(checks.failures),
    }
    if frozen:
        figures["frozen_lef"] = arguments.frozen_lef
        if arguments.max_start is not None:
            figures["max_start_utilization_pct"] = round(100 * arguments.max_start, 2)
        figures.update({"signal_pins_in_place": in_place, "signal_pins_frozen": signal_pins})
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=2)

    print(f"die {width:.3f} x {height:.3f} um, start utilization {100 * utilization:.1f}%, "
          f"chains {lengths}")
    if frozen and arguments.max_start is not None:
        print(f"frozen outline of {arguments.frozen_lef}: start utilization {100 * utilization:.1f}%, "
              f"at most {100 * arguments.max_start:.0f}%, {in_place} of {signal_pins} signal pins in place")
    elif frozen:
        print(f"frozen outline of {arguments.frozen_lef}: {in_place} of {signal_pins} signal pins in place")
    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"{checks.passes} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
