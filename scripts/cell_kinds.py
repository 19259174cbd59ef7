#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : final cells by kind, with area and power
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

import gate_netlist
import power_breakdown
import utilization

RUNS = power_breakdown.RUNS
COLUMNS = power_breakdown.COLUMNS
CLOCK_PORT = "clk"

KINDS = ("Logic", "Clock tree", "Hold cells", "Other repair cells", "Port buffers", "Spare cells")
# The clock tree's parts follow the layout's lanes, set once the netlist is read
CLOCK_PARTS = ()
ROOT_TREE = "Root tree (clk)"
LANE_INSTANCE = re.compile(r"g_lane\[(\d+)\]\..*")
HOLD_ROWS = ("SRAM input", "D pin from a port", "Other D pin", "Scan link", "Scan enable",
             "Clock gate enable", "Output port", "Mixed")

# Spare groups of the floorplan, by name, with their flops apart. They are
# standard cells and count into the standard-cell area as sign-off counts it.
SPARE = re.compile(r"spare_\d+_[a-z]+\d+")
SPARE_ROWS = ("Flops", "Gates and ties")

# Decap cells are fill with a function: they are counted apart from the
# standard cells, as sign-off counts them, and apart from plain fillers. The
# kit's Liberty has no decap cell, so their leakage is not modelled.
DECAP = "DECAP"

# Timing-driven global placement keeps the buffers of its own repair but lists
# none, so they are found as the cells new in its netlist.
PLACEMENT_STEP = "placement"

# Steps that add cells, and the kind of the cells that each adds
STEP_KINDS = {"ports": "Port buffers", "design": "Other repair cells", "setup": "Other repair cells",
              "hold": "Hold cells", "tree": "Clock tree", PLACEMENT_STEP: "Other repair cells"}

# Gated clocks other than the lanes', by the unit of the sinks they clock
SINK_UNITS = {"u_output_packer": "Packer gated clocks", "u_slice_ingest": "Ingest gated clocks",
              "u_register_file": "Register file gated clocks"}
LANE_GATE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.u_lane_gate\.u_cell")

# Endpoint pins of flops and clock gates, by hold row
FLOP_ENDPOINTS = {"D": "D pin", "SI": "Scan link", "SE": "Scan enable"}
GATE_ENDPOINTS = {"ENA": "Clock gate enable", "SE": "Scan enable"}

# Hold buffers sit next to the endpoints that they delay, so logic is crossed
# only where buffers reach none, and then at most this many levels of it.
LOGIC_DEPTH = 3

PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
AREA_TOLERANCE = 1e-4
SHOWN = 20


class KindsError(Exception):
    pass


# ============================================================================
# Library views
# ============================================================================

class Master:
    __slots__ = ("area", "macro", "role", "inputs", "outputs")

    def __init__(self):
        self.area = None
        self.macro = False
        self.role = None
        self.inputs = set()
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise KindsError(f"missing {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master())
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.macro = words[1] == "BLOCK"
                    master.role = words[2] if len(words) > 2 else None
                elif words[0] == "SIZE" and pin is None:
                    master.area = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                    elif words[1] == "INPUT":
                        master.inputs.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def physical(masters, cell):
    return masters[cell].role in PHYSICAL_CLASSES or gate_netlist.is_physical(cell)


def is_tap(masters, cell):
    return masters[cell].role == "WELLTAP" or cell.startswith("TAPCELL")


# ============================================================================
# Added cells
# ============================================================================

def read_added(paths):
    added = {}
    for path in paths:
        if not os.path.isfile(path):
            raise KindsError(f"missing {path}")
        stage = os.path.basename(path).rsplit(".", 1)[0]
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in STEP_KINDS:
                    raise KindsError(f"{path}:{number}: unreadable line '{line.strip()}'")
                step, name, _ = words
                name = name.replace("\\", "")
                if name in added:
                    raise KindsError(f"{name} is listed by {added[name][0]} {added[name][1]} and {stage} {step}")
                added[name] = (stage, step)
    return added


def step_kind(name, step):
    # Setup repair runs a hold pass of its own and names its buffers so
    if step == "hold" or (step == "setup" and name.startswith("hold")):
        return "Hold cells"
    return STEP_KINDS[step]


# ============================================================================
# Clock tree
# ============================================================================

def output_nets(netlist, masters, name):
    instance = netlist.instances[name]
    return [net for pin, nets in instance.pins.items() if pin in masters[instance.cell].outputs
            for net in nets if net]


def input_nets(netlist, masters, name):
    instance = netlist.instances[name]
    return [net for pin, nets in instance.pins.items() if pin in masters[instance.cell].inputs
            for net in nets if net]


def clock_sink(masters, cell, pin):
    if gate_netlist.is_flop(cell):
        return pin == "CLK"
    return masters[cell].macro and pin.endswith("clk")


def sinks_below(netlist, masters, gate):
    sinks = []
    nets = output_nets(netlist, masters, gate)
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name].cell
            if gate_netlist.is_clock_gate(cell) and pin == "CLK" or gate_netlist.is_repeater(cell):
                nets.extend(output_nets(netlist, masters, name))
            elif clock_sink(masters, cell, pin):
                sinks.append(name)
            else:
                raise KindsError(f"clock net {net} reaches pin {pin} of {name} ({cell})")
    return sinks


def part_of(netlist, masters, gate):
    lane = LANE_GATE.fullmatch(gate)
    if lane:
        return f"Lane {lane.group(1)} gated clocks"
    sinks = sinks_below(netlist, masters, gate)
    units = {sink.split(".", 1)[0] for sink in sinks if not SPARE.fullmatch(sink)}
    if len(units) == 1 and units <= set(SINK_UNITS):
        return SINK_UNITS[units.pop()]
    return CLOCK_PARTS[-1]


def clock_tree(netlist, masters):
    # Every cell from the clock port down to the sinks, with its part and role
    if CLOCK_PORT not in netlist.loads:
        raise KindsError(f"port {CLOCK_PORT} drives nothing")
    members = {}
    sinks = collections.Counter()
    pending = [(CLOCK_PORT, ROOT_TREE)]
    while pending:
        net, part = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name].cell
            if gate_netlist.is_clock_gate(cell) and pin == "CLK":
                gate_part = part
                if part == ROOT_TREE or LANE_GATE.fullmatch(name):
                    gate_part = part_of(netlist, masters, name)
                members[name] = (gate_part, "gates")
                pending.extend((output, gate_part) for output in output_nets(netlist, masters, name))
            elif gate_netlist.is_repeater(cell):
                members[name] = (part, "buffers")
                pending.extend((output, part) for output in output_nets(netlist, masters, name))
            elif clock_sink(masters, cell, pin):
                sinks[part] += 1
                if SPARE.fullmatch(name):
                    sinks[f"{part}, spare flops"] += 1
            else:
                raise KindsError(f"clock net {net} reaches pin {pin} of {name} ({cell})")
    return members, sinks


# ============================================================================
# Hold cells by endpoint
# ============================================================================

def port_nets(netlist, direction):
    nets = set()
    for port, (way, width) in netlist.ports.items():
        if way == direction:
            nets.update([port] if width == 1 else (f"{port}[{bit}]" for bit in range(width)))
    return nets


def endpoints(netlist, masters, start, depth, hold_cells, outputs):
    found = set()
    seen = set()
    pending = [(net, 0) for net in output_nets(netlist, masters, start)]
    while pending:
        net, level = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.add("Output port")
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name].cell
            if masters[cell].macro:
                found.add("SRAM input")
            elif gate_netlist.is_flop(cell):
                if pin not in FLOP_ENDPOINTS:
                    raise KindsError(f"hold cell {start} reaches pin {pin} of {name} ({cell})")
                found.add(FLOP_ENDPOINTS[pin])
            elif gate_netlist.is_clock_gate(cell):
                if pin not in GATE_ENDPOINTS:
                    raise KindsError(f"hold cell {start} reaches pin {pin} of {name} ({cell})")
                found.add(GATE_ENDPOINTS[pin])
            elif gate_netlist.is_repeater(cell) or name in hold_cells:
                pending.extend((output, level) for output in output_nets(netlist, masters, name))
            elif level < depth:
                pending.extend((output, level + 1) for output in output_nets(netlist, masters, name))
    return found


def input_ports_behind(netlist, masters, start, inputs):
    # Input ports in the cone behind the cell, up to flops and macros
    ports = set()
    seen = set()
    pending = input_nets(netlist, masters, start)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in inputs:
                ports.add(net)
            continue
        cell = netlist.instances[driver[0]].cell
        if gate_netlist.is_flop(cell) or gate_netlist.is_clock_gate(cell) or masters[cell].macro:
            continue
        pending.extend(input_nets(netlist, masters, driver[0]))
    return ports


def hold_row(netlist, masters, name, hold_cells, inputs, outputs):
    for depth in range(LOGIC_DEPTH + 1):
        found = endpoints(netlist, masters, name, depth, hold_cells, outputs)
        if found:
            break
    else:
        raise KindsError(f"hold cell {name} reaches no endpoint within {LOGIC_DEPTH} logic levels")
    if len(found) > 1:
        return "Mixed"
    row = found.pop()
    if row != "D pin":
        return row
    ports = {re.sub(r"\[\d+\]$", "", port) for port in input_ports_behind(netlist, masters, name, inputs)}
    return "D pin from a port" if ports - {CLOCK_PORT} else "Other D pin"


# ============================================================================
# Power
# ============================================================================

def read_power(folder, names):
    power = {}
    for run in RUNS:
        lanes = [int(part.split()[1]) for part in CLOCK_PARTS if part.startswith("Lane ")]
        groups, count, _, _ = power_breakdown.read_summary(os.path.join(folder, f"{run}.power.log"), lanes)
        rows = power_breakdown.read_instances(os.path.join(folder, f"{run}.instances.txt"))
        if len(rows) != count:
            raise KindsError(f"{run}: {len(rows)} instances listed, {count} in the design")
        values = dict(rows)
        missing = names - values.keys()
        if missing or len(values) != len(names):
            example = sorted(missing)[0] if missing else sorted(values.keys() - names)[0]
            raise KindsError(f"{run}: the power list and the layout differ in {example}")
        power[run] = (groups, values)
    return power


# ============================================================================
# Tables
# ============================================================================

def bucket():
    return {"cells": 0, "area_um2": 0.0, "power_w": {run: dict.fromkeys(COLUMNS, 0.0) for run in RUNS}}


def add(target, area, power, name):
    target["cells"] += 1
    target["area_um2"] += area
    for run in RUNS:
        for column, value in zip(COLUMNS, power[run][1][name]):
            target["power_w"][run][column] += value


def line(label, figures, indent=0):
    power = "".join(f"{1e3 * figures['power_w'][run]['total']:>10.4f}" for run in RUNS)
    print(f"{' ' * indent + label:<38}{figures['cells']:>8}{figures['area_um2']:>11.3f}{power}")


def show(result):
    print(f"{'':<38}{'':>8}{'Area':>11}{'Idle':>10}{'One lane':>10}{'Workload':>10}")
    print(f"{'Kind':<38}{'Cells':>8}{'(um2)':>11}{'(mW)':>10}{'(mW)':>10}{'(mW)':>10}")
    for kind in KINDS:
        line(kind, result["kinds"][kind])
        if kind == "Clock tree":
            for part in CLOCK_PARTS:
                for role in ("gates", "buffers"):
                    if part != ROOT_TREE or role == "buffers":
                        line(f"{part}, {role}", result["clock_tree"][part][role], 2)
        if kind == "Hold cells":
            for row in HOLD_ROWS:
                line(row, result["hold_cells"][row], 2)
        if kind == "Spare cells":
            for row in SPARE_ROWS:
                line(row, result["spare_cells"][row], 2)
    line("Standard cells", result["standard_cells"])
    line("Decap cells (leakage not modelled)", result["decaps"])
    line("Fill cells", result["fill"])
    line("Tap cells", result["taps"])
    print(f"{'SRAM macros':<38}{result['srams']:>8}")


# ============================================================================
# Sorting
# ============================================================================

def sort_cells(arguments):
    lefs = [os.path.join(arguments.lef_dir, name) for name in utilization.CELL_LEFS]
    lefs += [os.path.join(arguments.lef_dir, f"{name}.lef") for name in utilization.MACROS]
    masters = read_lefs(lefs)

    for path in (arguments.netlist, arguments.def_file, arguments.synthesized, arguments.global_placement):
        if not os.path.isfile(path):
            raise KindsError(f"missing {path}")
    netlist = gate_netlist.read(arguments.netlist)
    lanes = sorted({int(found.group(1)) for found in map(LANE_INSTANCE.fullmatch, netlist.instances) if found})
    if not lanes or lanes != list(range(len(lanes))):
        raise KindsError(f"lanes {lanes} in the netlist, not 0 to n - 1")
    global CLOCK_PARTS
    CLOCK_PARTS = power_breakdown.units_of(lanes)["clock"]
    if CLOCK_PARTS[0] != ROOT_TREE:
        raise KindsError(f"the power breakdown's first clock part is {CLOCK_PARTS[0]}, not {ROOT_TREE}")
    unknown = sorted({instance.cell for instance in netlist.instances.values()} - masters.keys())
    if unknown:
        raise KindsError(f"no LEF view of {', '.join(unknown[:SHOWN])}")
    netlist.connect(lambda cell, pin: pin in masters[cell].outputs)
    synthesized = set(gate_netlist.read(arguments.synthesized).instances)
    placed = {name for name, instance in gate_netlist.read(arguments.global_placement).instances.items()
              if instance.cell in masters and not physical(masters, instance.cell)}

    # Layout components against the netlist
    _, _, components = utilization.read_def(arguments.def_file)
    layout = {}
    for name, cell in components:
        if cell not in masters or masters[cell].area is None:
            raise KindsError(f"no LEF size of {cell}")
        layout[name.replace("\\", "")] = cell
    standard = {name: cell for name, cell in layout.items() if not physical(masters, cell)}
    logical = {name: instance.cell for name, instance in netlist.instances.items()
               if not physical(masters, instance.cell)}
    if standard != logical:
        differ = sorted(standard.keys() ^ logical.keys()) or \
            sorted(name for name in standard if standard[name] != logical[name])
        raise KindsError(f"the DEF and the netlist differ in {differ[0]}")

    added = read_added(arguments.added)
    stage = os.path.basename(arguments.global_placement).rsplit(".", 1)[0]
    for name in placed - synthesized:
        if not SPARE.fullmatch(name):
            added.setdefault(name, (stage, PLACEMENT_STEP))
    power = read_power(arguments.power, set(layout))

    # Kind of every cell
    members, sinks = clock_tree(netlist, masters)
    hold_cells = {name for name, (_, step) in added.items() if step_kind(name, step) == "Hold cells"}
    inputs = port_nets(netlist, "input")
    outputs = port_nets(netlist, "output")

    result = {"kinds": {kind: bucket() for kind in KINDS},
              "clock_tree": {part: {"gates": bucket(), "buffers": bucket()} for part in CLOCK_PARTS},
              "hold_cells": {row: bucket() for row in HOLD_ROWS},
              "spare_cells": {row: bucket() for row in SPARE_ROWS},
              "standard_cells": bucket(), "decaps": bucket(), "fill": bucket(), "taps": bucket(), "srams": 0}
    unsorted = []
    for name, cell in sorted(layout.items()):
        area = masters[cell].area
        if masters[cell].macro:
            result["srams"] += 1
            continue
        if physical(masters, cell):
            group = "taps" if is_tap(masters, cell) else "decaps" if cell.startswith(DECAP) else "fill"
            add(result[group], area, power, name)
            continue

        if SPARE.fullmatch(name):
            if name in members or name in added or name in synthesized:
                raise KindsError(f"spare {name} ({cell}) is also in the tree, a step's list or the synthesized netlist")
            kind = "Spare cells"
            add(result["spare_cells"][SPARE_ROWS[0] if gate_netlist.is_flop(cell) else SPARE_ROWS[1]],
                area, power, name)
        elif name in members:
            kind = "Clock tree"
            part, role = members[name]
            add(result["clock_tree"][part][role], area, power, name)
        elif name in added:
            kind = step_kind(name, added[name][1])
            if kind == "Clock tree":
                raise KindsError(f"{name} ({cell}) of the tree step is on no clock net")
            if kind == "Hold cells":
                row = hold_row(netlist, masters, name, hold_cells, inputs, outputs)
                add(result["hold_cells"][row], area, power, name)
        elif name in synthesized:
            kind = "Logic"
        else:
            unsorted.append(f"{name} ({cell})")
            continue
        add(result["kinds"][kind], area, power, name)
        add(result["standard_cells"], area, power, name)

    for entry in unsorted[:SHOWN]:
        print(f"FAIL cell kinds: {entry} fits no kind")
    if unsorted:
        raise KindsError(f"cells without a kind: {len(unsorted)}")

    # Listed cells that later steps took out again
    kept = collections.Counter()
    gone = collections.Counter()
    for name, (_, step) in added.items():
        (kept if name in netlist.instances else gone)[step] += 1
    result["clock_sinks"] = {part: sinks[part] for part in CLOCK_PARTS}
    result["spare_clock_sinks"] = {part: sinks[f"{part}, spare flops"] for part in CLOCK_PARTS
                                   if sinks[f"{part}, spare flops"]}
    result["added_cells"] = {"kept": dict(kept), "gone": dict(gone),
                             "hold_listed": len(hold_cells), "hold_gone": len(hold_cells - set(netlist.instances))}
    return result, power


# ============================================================================
# Totals
# ============================================================================

def reconcile(result, power, signoff):
    # Standard cells, fill and taps against the report's total less its macros
    tolerance = power_breakdown.RELATIVE_TOLERANCE
    floor = power_breakdown.ABSOLUTE_TOLERANCE
    for run in RUNS:
        groups = power[run][0]
        for column in COLUMNS:
            cells = sum(result[group]["power_w"][run][column]
                        for group in ("standard_cells", "decaps", "fill", "taps"))
            report = groups["Total"][column] - groups["Macro"][column]
            allowed = tolerance * (abs(groups["Total"][column]) + abs(groups["Macro"][column])) + 2 * floor
            if abs(cells - report) > allowed:
                raise KindsError(f"{run}: {column} power of the standard cells adds up to {1e3 * cells:.6f} mW, "
                                 f"the report gives {1e3 * report:.6f} mW")

    if signoff is None:
        return None
    if not os.path.isfile(signoff):
        raise KindsError(f"missing {signoff}")
    with open(signoff) as handle:
        figures = json.load(handle).get("figures", {})
    if "cell_area_um2" not in figures or "placed_cells" not in figures:
        raise KindsError(f"{signoff}: no cell_area_um2 or placed_cells figure")
    area = result["standard_cells"]["area_um2"]
    if abs(area - figures["cell_area_um2"]) > AREA_TOLERANCE:
        raise KindsError(f"standard cells cover {area:.5f} um2, sign-off gives {figures['cell_area_um2']:.5f} um2")
    if result["standard_cells"]["cells"] != figures["placed_cells"]:
        raise KindsError(f"{result['standard_cells']['cells']} standard cells, "
                         f"sign-off places {figures['placed_cells']}")
    return {"cell_area_um2": figures["cell_area_um2"], "placed_cells": figures["placed_cells"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--synthesized", required=True, help="netlist of synthesis")
    parser.add_argument("--global-placement", required=True, help="netlist after global placement")
    parser.add_argument("--added", nargs="+", required=True, help="STAGE.added list of every stage")
    parser.add_argument("--power", required=True, help="folder with RUN.power.log and RUN.instances.txt")
    parser.add_argument("--signoff", help="sign-off report.json, for its cell area")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    try:
        result, power = sort_cells(arguments)
        signoff = reconcile(result, power, arguments.signoff)
    except (KindsError, OSError, gate_netlist.NetlistError, utilization.DefError,
            power_breakdown.BreakdownError) as error:
        print(f"FAIL cell kinds: {error}")
        return 1

    show(result)
    print()
    added = result["added_cells"]
    kept = dict(added["kept"])
    gone = dict(added["gone"])
    placement = (kept.pop(PLACEMENT_STEP, 0), gone.pop(PLACEMENT_STEP, 0))
    steps = ", ".join(f"{step} {count}" for step, count in sorted(gone.items()))
    print(f"steps' lists: {sum(kept.values())} cells in the final netlist, {sum(gone.values())} gone again"
          + (f" ({steps})" if steps else ""))
    print(f"hold cells: {added['hold_listed']} listed, {added['hold_gone']} gone from the final netlist")
    print(f"global placement: {placement[0]} cells of its own repair, counted as other repair cells, "
          f"and {placement[1]} taken out later")
    print("clock sinks: " + ", ".join(f"{part} {count}" for part, count in result["clock_sinks"].items()))
    print("of those, spare flops: " + (", ".join(f"{part} {count}" for part, count
                                                 in result["spare_clock_sinks"].items()) or "none"))
    if signoff:
        print(f"sign-off: {signoff['placed_cells']} placed cells on {signoff['cell_area_um2']:.5f} um2, "
              "the same as above")
    else:
        print("sign-off: no report given, so the cell area was not compared")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump({"netlist": arguments.netlist, "def": arguments.def_file, "units": {"area": "um2", "power": "W"},
                   "corner": "typical", **result, "signoff": signoff}, handle, indent=2)
    print(f"PASS cell kinds: {result['standard_cells']['cells']} standard cells in {len(KINDS)} kinds, "
          f"power adds up to the report in all {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
