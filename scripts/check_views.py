#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back in the open tools
# ============================================================================

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_SIDES, read_settings  # noqa: E402

# ============================================================================
# Targets
# ============================================================================

TAGS = ("SS", "FF")
MODES = ("func", "shift")
MODELS = {"func": MODES, "shift": ("shift",)}
SCAN_PORTS = ("scan_en", "scan_in*", "scan_out*")
TOP = "griselinia_cs_top"
INSTANCE = "u_block"
TOOL_SECONDS = 900
TOLERANCE_UM = 1e-4
TOLERANCE_PS = 1e-3
OBJECT_QUERIES = ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
                  "all_inputs", "all_outputs", "all_clocks", "all_registers")

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")
        return condition

    def note(self, message):
        print(f"     {message}")


# ============================================================================
# Inputs
# ============================================================================


def read_exceptions(config):
    """Ports that the sign-off configuration lets go without an arc."""
    settings = tomllib.load(open(config, "rb"))
    constant, unread, held = [], [], []
    for entry in settings.get("allow", []):
        if entry["what"] == "constant_output":
            constant += entry["names"]
        elif entry["what"] == "unread_input":
            unread += entry["names"]
    for entry in settings.get("inserted", []):
        held += list(entry.get("hold", {}))
    return constant, unread, held


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) or name == pattern
               for pattern in patterns)


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return x1 - x0, y1 - y0
    raise SystemExit(f"check_views: no DIEAREA in {path}")


def fixed_outline(settings):
    """The outline that the settings fix, or that of the floorplan that they
    copy; none while the die follows the netlist."""
    if settings["die_width"] and settings["die_height"]:
        return (float(settings["die_width"]), float(settings["die_height"])), "the settings'"
    if settings["frozen_floorplan"]:
        return read_die(settings["frozen_floorplan"]), f"the frozen {settings['frozen_floorplan']}'s"
    return None, None


def read_liberty_ports(path):
    """Port bits of the model's cell, and the buses with their ranges."""
    text = open(path).read()
    cell = re.search(r'^\s*cell \("?(\w+)"?\) \{', text, re.M)
    if not cell:
        raise SystemExit(f"check_views: no cell in {path}")
    ranges = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text)}
    ports = []
    body = text[cell.end():]
    for kind, name, direction in re.findall(
            r'^\s*(bus|pin)\("([^"\[]+)"\) \{\s*\n(?:\s*bus_type : \w+;\s*\n)?\s*direction : (\w+);', body, re.M):
        if kind == "bus" and name not in ranges:
            raise SystemExit(f"check_views: bus {name} has no type in {path}")
        ports.append((name, direction, ranges.get(name) if kind == "bus" else None))
    bits = {}
    for name, direction, span in ports:
        if span:
            high, low = span
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return cell.group(1), ports, bits


def write_wrapper(path, cell, ports):
    names = [name for name, _, _ in ports]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for name, direction, span in ports:
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {cell} {INSTANCE} (", connections, "  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_tool(command, environment, log):
    # The tool gets its named inputs and no other variable of the caller's
    # environment, so that constraints which read one fail here as they
    # would at the chip top.
    clean = {"PATH": os.environ.get("PATH", ""), "HOME": "", **environment}
    try:
        result = subprocess.run(command, env=clean, capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TOOL_SECONDS} s"
    except FileNotFoundError:
        return None, f"{command[0]} not found"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        return None, f"{command[0]} exited with {result.returncode} (see {log})"
    if "DONE" not in lines:
        return None, f"{command[0]} did not finish (see {log})"
    return lines, None


# ============================================================================
# Abstract
# ============================================================================


def check_abstract(checks, args, settings, bits, limits):
    log = os.path.join(args.out, "abstract.log")
    lines, error = run_tool([args.tool, "-no_init", "-exit", os.path.join(SCRIPTS, "views_abstract.tcl")],
                            {"VIEW_TECH_LEF": settings["tech_lef"], "VIEW_LEF": os.path.join(args.views, f"{args.design}.lef"),
                             "VIEW_DESIGN": args.design}, log)
    if not checks.expect(lines is not None, f"abstract: {error}"):
        return

    levels, size, pins, obstructions = {}, None, {}, []
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("LAYER", "SIZE", "PIN", "OBS"):
            continue
        try:
            if words[0] == "LAYER":
                levels[words[1]] = int(words[2])
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and words[3] == "none":
                pins.setdefault(words[1], (words[2], []))
            elif words[0] == "PIN":
                pins.setdefault(words[1], (words[2], []))[1].append((words[3], *map(float, words[4:8])))
            else:
                obstructions.append((words[1], *map(float, words[2:6])))
        except (IndexError, ValueError):
            checks.expect(False, f"abstract: unparsed line: {line}")
            return

    # Outline
    die = read_die(args.def_file)
    if not checks.expect(size is not None, "abstract: no size"):
        return
    width, height = size
    outline, source = fixed_outline(settings)
    if outline:
        checks.expect(abs(width - outline[0]) < TOLERANCE_UM and abs(height - outline[1]) < TOLERANCE_UM,
                      f"abstract: size {width:.3f} x {height:.3f} um, against {source} {outline[0]:.3f} x {outline[1]:.3f}")
    checks.expect(abs(width - die[0]) < TOLERANCE_UM and abs(height - die[1]) < TOLERANCE_UM,
                  f"abstract: size {width:.3f} x {height:.3f} um, against the layout's {die[0]:.3f} x {die[1]:.3f}")
    checks.note(f"abstract: size {width:.3f} x {height:.3f} um")

    # Signal pins on their edges
    top_layer = settings["signal_layers"].split("-")[-1]
    top_level = levels.get(top_layer, 0)
    edge_layers = {"south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"],
                   "west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"]}
    signal = {name: shapes for name, (kind, shapes) in pins.items() if kind == "SIGNAL"}
    for name in sorted(set(bits) - set(signal)):
        checks.expect(False, f"abstract: model port {name} has no pin")
    for name in sorted(set(signal) - set(bits)):
        checks.expect(False, f"abstract: pin {name} is no port of the model")
    per_edge = {side: 0 for side in edge_layers}
    for name, shapes in sorted(signal.items()):
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if not checks.expect(side is not None, f"abstract: {name} has no edge in the datasheet"):
            continue
        if not checks.expect(shapes, f"abstract: {name} has no shape"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        checks.expect(layers == [edge_layers[side]],
                      f"abstract: {name} is on {' '.join(layers)}, not on {edge_layers[side]} of the {side} edge")
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        on_edge = {"south": abs(y0) < TOLERANCE_UM, "north": abs(y1 - height) < TOLERANCE_UM,
                   "west": abs(x0) < TOLERANCE_UM, "east": abs(x1 - width) < TOLERANCE_UM}[side]
        inside = x0 > -TOLERANCE_UM and y0 > -TOLERANCE_UM and x1 < width + TOLERANCE_UM and y1 < height + TOLERANCE_UM
        if checks.expect(on_edge and inside, f"abstract: {name} is not on the {side} edge"):
            per_edge[side] += 1
    for side, count in per_edge.items():
        checks.note(f"abstract: {count:3d} pins on the {side} edge, {edge_layers[side]}")

    # Supplies above the signal layers
    supply_layer = limits["routing"]["top_supply_layer"]
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if not checks.expect(name in pins and pins[name][0] == kind, f"abstract: no {kind.lower()} pin {name}"):
            continue
        layers = sorted({shape[0] for shape in pins[name][1]})
        checks.expect(supply_layer in layers, f"abstract: {name} has no shape on {supply_layer}")
        low = [layer for layer in layers if levels.get(layer, 0) <= top_level]
        checks.expect(not low, f"abstract: {name} has shapes on {' '.join(low)}, within the signal layers")
        checks.note(f"abstract: {name} on {' '.join(layers)}, {len(pins[name][1])} shapes")
    for name, (kind, _) in sorted(pins.items()):
        checks.expect(kind in ("SIGNAL", "POWER", "GROUND"), f"abstract: pin {name} of use {kind}")

    # Obstructions up to the top signal layer, inside the outline
    layers = sorted({shape[0] for shape in obstructions}, key=lambda layer: levels.get(layer, 0))
    above = [layer for layer in layers if levels.get(layer, 0) > top_level]
    checks.expect(not above, f"abstract: obstructions on {' '.join(above)}, above {top_layer}")
    outside = [shape for shape in obstructions if shape[1] < -TOLERANCE_UM or shape[2] < -TOLERANCE_UM
               or shape[3] > width + TOLERANCE_UM or shape[4] > height + TOLERANCE_UM]
    checks.expect(not outside, f"abstract: {len(outside)} obstructions reach outside the outline")
    checks.note(f"abstract: obstructions on {' '.join(layers)}")


# ============================================================================
# Hand-off constraints as text
# ============================================================================


def check_numbers(checks, label, path):
    """Numbers and object queries only: no variable, command or file that
    the chip top would have to supply."""
    queried = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{label} constraints: line {number}"
        if re.search(r"\benv\(|::env", text):
            checks.expect(False, f"{where} reads the environment: {text}")
            continue
        if re.search(r"(^|[;{])\s*source\b", text):
            checks.expect(False, f"{where} sources a file: {text}")
        setting = re.match(r"set\s+(\S+)\s+(.*)$", text)
        if setting:
            query = re.match(r"\[(\w+)\b.*\]$", setting.group(2))
            if checks.expect(query and query.group(1) in OBJECT_QUERIES,
                             f"{where} sets {setting.group(1)} to a value: {text}"):
                queried.add(setting.group(1))
        for command in re.findall(r"(?<![\w\]*\\])\[\s*([^\s\[\]]+)", text):
            checks.expect(command in OBJECT_QUERIES or command == "llength", f"{where} runs {command}: {text}")
        for name in re.findall(r"\$(\{[^}]*\}|[\w:]+\(?)", text):
            checks.expect(name in queried, f"{where} refers to variable {name}: {text}")


# ============================================================================
# Timing models with the hand-off constraints
# ============================================================================

ENDPOINT = re.compile(r"^(\S+)(?: \((?:\S+)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def sections(lines):
    found, name = {}, None
    for line in lines:
        if line.startswith("BEGIN "):
            name = line[6:]
            found[name] = []
        elif line.startswith("END ") and name == line[4:]:
            name = None
        elif name:
            found[name].append(line)
    return found


def check_setup_report(checks, label, lines, constant):
    """check_setup's warnings, with the names listed under each."""
    warnings, current = [], None
    for line in lines:
        if line.startswith("Warning:"):
            current = (line, [])
            warnings.append(current)
        elif line.startswith("  ") and current:
            current[1].append(line.strip())
        elif line.strip():
            checks.expect(False, f"{label}: unparsed check_setup line: {line}")
    for message, names in warnings:
        if "missing set_input_delay" in message:
            for name in names:
                checks.expect(False, f"{label}: {name} has no input delay")
        elif "missing set_output_delay" in message:
            for name in names:
                checks.expect(False, f"{label}: {name} has no output delay")
        elif "unconstrained endpoint" in message:
            for name in names:
                if checks.expect(matches(name, constant), f"{label}: {name} is unconstrained"):
                    checks.note(f"{label}: {name} is unconstrained, a constant output")
        elif "multiple clocks" in message:
            # The model's clock pin carries both clocks by construction
            for name in names:
                if checks.expect(name == f"{INSTANCE}/clk", f"{label}: {name} has several clocks"):
                    checks.note(f"{label}: {name} carries every clock of the mode, as the model's only clock pin")
        else:
            checks.expect(False, f"{label}: check_setup: {message} {' '.join(names)}")


def check_arcs(checks, label, lines, bits, exceptions, required=()):
    constant, unread, held = exceptions
    seen, without = set(), []
    for line in lines:
        words = line.split()
        if not words or words[0] != "ARC":
            continue
        name, direction, roles = words[1], words[2], set(words[3:])
        seen.add(name)
        if name == "clk":
            continue
        if matches(name, required):
            if direction == "input":
                for kind in ("setup", "hold"):
                    checks.expect(kind in roles, f"{label}: {name} has no {kind} arc from clk")
            else:
                checks.expect("Reg_Clk_to_Q" in roles, f"{label}: {name} has no clock-to-output arc from clk")
            continue
        if direction == "input" and not {"setup", "hold"} <= roles:
            checks.expect(matches(name, unread + held), f"{label}: input {name} has no setup and hold check from clk")
            without.append(name)
        elif direction == "output" and "Reg_Clk_to_Q" not in roles:
            checks.expect(matches(name, constant), f"{label}: output {name} has no arc from clk")
            without.append(name)
    checks.expect(seen == set(bits), f"{label}: the wrapper's pins differ from the model's ports")
    for pattern in required:
        checks.expect(any(matches(name, [pattern]) for name in seen), f"{label}: no port {pattern}")
    if required:
        checks.note(f"{label}: {sum(1 for name in seen if matches(name, required))} ports of "
                    f"{' '.join(required)} checked for their arcs from clk")
    inputs = sum(1 for name, direction in bits.items() if direction == "input" and name != "clk")
    outputs = sum(1 for direction in bits.values() if direction == "output")
    checks.note(f"{label}: {inputs} inputs and {outputs} outputs besides clk, {len(without)} without an arc "
                f"as the sign-off configuration allows: {' '.join(sorted(without))}")


def compare_corners(checks, label, arrivals, ports):
    slow, fast = arrivals["SS"], arrivals["FF"]
    common = sorted(set(slow) & set(fast))
    checks.expect(common, f"{label}: no output timed at both corners")
    for name in ports:
        checks.expect(name in common, f"{label}: {name} is not timed at both corners")
    slower = [name for name in common if fast[name] >= slow[name]]
    checks.expect(not slower, f"{label}: FF is not faster than SS at {' '.join(slower[:5])}")
    if common:
        checks.note(f"{label}: clock to output {min(slow[name] for name in common):.1f} to "
                    f"{max(slow[name] for name in common):.1f} ps at SS, "
                    f"{min(fast[name] for name in common):.1f} to {max(fast[name] for name in common):.1f} ps at FF")


def check_timing(checks, args, exceptions):
    constant, unread, _ = exceptions
    arrivals = {model: {} for model in MODELS}
    functional_ports = {}
    scan_outputs = set()
    for model, modes in MODELS.items():
        infix = "" if model == "func" else f"{model}_"
        for tag in TAGS:
            name = f"{args.design}_{infix}{tag}"
            model_label = f"{tag} model" if model == "func" else f"{model} model {tag}"
            liberty = os.path.join(args.views, f"{name}.lib")
            if not checks.expect(os.path.isfile(liberty), f"timing: no model {liberty}"):
                continue
            cell, ports, bits = read_liberty_ports(liberty)
            checks.expect(cell == args.design, f"{model_label}: the model's cell is {cell}")
            if model == "func":
                functional_ports[tag] = bits
            elif tag in functional_ports:
                checks.expect(bits == functional_ports[tag],
                              f"{model_label}: the ports differ from the functional model's")
            wrapper = os.path.join(args.out, f"wrapper_{name}.v")
            write_wrapper(wrapper, cell, ports)
            scan_outputs |= {port for port in bits if matches(port, ["scan_out*"])}

            for mode in modes:
                label = f"{mode} {tag}" if model == "func" else model_label
                constraints = os.path.join(args.views, f"{args.design}_{mode}_{tag}.sdc")
                if not checks.expect(os.path.isfile(constraints), f"{label}: no constraints {constraints}"):
                    continue
                log = os.path.join(args.out, f"timing_{name}_{mode}.log")
                lines, error = run_tool([args.tool, "-no_init", "-exit", os.path.join(SCRIPTS, "views_timing.tcl")],
                                        {"VIEW_LIB": liberty, "VIEW_WRAPPER": wrapper, "VIEW_TOP": TOP,
                                         "VIEW_SDC": constraints, "VIEW_INSTANCE": INSTANCE}, log)
                if not checks.expect(lines is not None, f"{label}: {error}"):
                    continue
                for line in lines:
                    if re.match(r"^(Warning|Error)", line) and not line.startswith("Warning: There"):
                        checks.expect(False, f"{label}: {line}")
                found = sections(lines)
                for section in ("check_setup", "ends max", "ends min"):
                    checks.expect(section in found, f"{label}: no {section} report")
                check_setup_report(checks, label, found.get("check_setup", []), constant)

                # Arcs from clk: a check at every input, a delay to every output.
                # The arcs are the model's own, so one mode shows them. The
                # shift model must time scan_en, which functional mode holds.
                if mode == modes[0] and model == "func":
                    check_arcs(checks, model_label, lines, bits, exceptions)
                elif mode == modes[0]:
                    check_arcs(checks, model_label, lines, bits, (constant, unread, []), SCAN_PORTS)

                # Slack at every endpoint
                for side, kind in (("max", "setup"), ("min", "hold")):
                    ends = []
                    for line in found.get(f"ends {side}", []):
                        match = ENDPOINT.match(line.strip())
                        if match:
                            ends.append((float(match.group(4)), match.group(1), float(match.group(3))))
                        elif line.strip() and not re.match(r"^(\S+/\S+ group|Endpoint|-+$|\s*Required)", line.strip()):
                            checks.expect(False, f"{label}: unparsed endpoint line: {line}")
                    if not checks.expect(ends, f"{label}: no {kind} endpoints"):
                        continue
                    worst = min(ends)
                    checks.expect(worst[0] >= 0, f"{label}: {kind} slack {worst[0]:.1f} ps at {worst[1]}")
                    checks.note(f"{label}: {len(ends)} {kind} endpoints, worst slack {worst[0]:.1f} ps at {worst[1]}")
                    if mode == modes[0] and side == "max":
                        arrivals[model][tag] = {end: arrival for _, end, arrival in ends
                                                if not end.startswith(INSTANCE)}

    # The fast model is faster at every output, and the fast shift model at
    # every scan output. A model written with several corners loaded takes
    # the slow delays and fails here.
    if all(tag in arrivals["func"] for tag in TAGS):
        compare_corners(checks, "timing", arrivals["func"], [])
    if all(tag in arrivals["shift"] for tag in TAGS):
        scan = {tag: {end: arrival for end, arrival in arrivals["shift"][tag].items() if end in scan_outputs}
                for tag in TAGS}
        compare_corners(checks, "shift model", scan, sorted(scan_outputs))


# ============================================================================
# Final netlist with the hand-off constraints
# ============================================================================


def check_netlist(checks, args, settings, constant):
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for tag in TAGS:
            for mode in MODES:
                environment = {
                    "VIEW_LIBERTY": settings[{"SS": "liberty_slow", "FF": "liberty_fast"}[tag]],
                    "VIEW_NETLIST": os.path.join(args.layout, f"{args.design}.v"),
                    "VIEW_SPEF": os.path.join(args.layout, f"{args.design}_{tag}.spef"),
                    "VIEW_SDC": os.path.join(args.views, f"{args.design}_{mode}_{tag}.sdc"),
                    "VIEW_DESIGN": args.design,
                }
                log = os.path.join(args.out, f"netlist_{mode}_{tag}.log")
                sessions[(mode, tag)] = pool.submit(
                    run_tool, [args.tool, "-no_init", "-exit", os.path.join(SCRIPTS, "views_netlist.tcl")], environment, log)

    for (mode, tag), session in sessions.items():
        label = f"{mode} {tag} netlist"
        lines, error = session.result()
        if not checks.expect(lines is not None, f"{label}: {error}"):
            continue
        found = sections(lines)
        for name in ("sdc", "clocks", "check_setup", "ends max", "ends min"):
            checks.expect(name in found, f"{label}: no {name} report")
        for line in found.get("sdc", []):
            checks.expect(not re.match(r"^(Warning|Error)", line), f"{label}: {line}")

        # The functional period is the configuration's, the shift period is
        # the mode's own
        periods = {}
        for line in found.get("clocks", []):
            words = line.split()
            try:
                periods[words[0]] = float(words[1])
            except (IndexError, ValueError):
                checks.expect(False, f"{label}: unparsed clock line: {line}")
        period = periods.get("core_clk")
        if checks.expect(period is not None, f"{label}: no core_clk period reported"):
            if mode == "func":
                wanted = 1000 * args.period
                checks.expect(abs(period - wanted) < TOLERANCE_PS,
                              f"{label}: core_clk period {period:g} ps, not the configuration's {wanted:g} ps")
            checks.note(f"{label}: core_clk period {period:g} ps")
        check_setup_report(checks, label, found.get("check_setup", []), constant)
        for side, kind in (("max", "setup"), ("min", "hold")):
            ends = []
            for line in found.get(f"ends {side}", []):
                match = ENDPOINT.match(line.strip())
                if match:
                    ends.append((float(match.group(4)), match.group(1)))
            if not checks.expect(ends, f"{label}: no {kind} port paths"):
                continue
            worst = min(ends)
            checks.expect(worst[0] >= 0, f"{label}: {kind} slack {worst[0]:.1f} ps at {worst[1]}")
            checks.note(f"{label}: worst {kind} slack on port paths {worst[0]:.1f} ps at {worst[1]}")


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", help="folder of the netlist and SPEF, by default that of the views")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tool", required=True, help="layout tool, which reads LEF and runs the timer")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the configuration (ns)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--config", default="signoff/griselinia_cs.toml")
    parser.add_argument("--limits", default="signoff/griselinia_cs.limits.toml")
    args = parser.parse_args()
    args.layout = args.layout or args.views
    os.makedirs(args.out, exist_ok=True)

    checks = Checks()
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    exceptions = read_exceptions(args.config)
    bits = {}
    for tag in TAGS:
        liberty = os.path.join(args.views, f"{args.design}_{tag}.lib")
        if checks.expect(os.path.isfile(liberty), f"timing: no model {liberty}"):
            bits = read_liberty_ports(liberty)[2]
            break
    for mode in MODES:
        for tag in TAGS:
            constraints = os.path.join(args.views, f"{args.design}_{mode}_{tag}.sdc")
            if checks.expect(os.path.isfile(constraints), f"{mode} {tag}: no constraints {constraints}"):
                check_numbers(checks, f"{mode} {tag}", constraints)
    check_abstract(checks, args, settings, bits, limits)
    check_timing(checks, args, exceptions)
    check_netlist(checks, args, settings, exceptions[0])

    print("VIEWS CHECK FAIL" if checks.failures else "VIEWS CHECK PASS")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
