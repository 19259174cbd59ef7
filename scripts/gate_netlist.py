# ============================================================================
# gate_netlist.py : reader for a flat gate-level netlist
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, module, ports, instances):
        self.module = module
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.drivers = {}

    def connect(self, outputs):
        # outputs(cell, pin) tells whether a pin drives its net
        self.loads.clear()
        self.drivers.clear()
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if outputs(instance.cell, pin):
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin))


def clean(name):
    name = name.lstrip("\\")
    return re.sub(r"\s+", "", name)


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def expression(words, position):
    # One connection: a net, a constant, a concatenation or nothing
    nets = []
    if words[position] == "{":
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = expression(words, position)
            nets.extend(part)
        return nets, position + 1
    if words[position] == ")":
        return [None], position
    word = words[position]
    if re.match(r"\d+'", word):
        width = int(word.split("'")[0])
        return [f"const:{word}"] * width, position + 1
    return [clean(word)], position + 1


def read(path):
    with open(path) as handle:
        words = tokens(handle.read())

    modules = [index for index, word in enumerate(words) if word == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")
    position = modules[0] + 1
    module = clean(words[position])
    position += 1
    if words[position] == "(":
        while words[position] != ";":
            position += 1
    position += 1

    ports = {}
    instances = {}
    while position < len(words) and words[position] != "endmodule":
        word = words[position]

        # Port and net declarations
        if word in ("input", "output", "inout"):
            direction = word
            position += 1
            width = 1
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                width = abs(high - low) + 1
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    ports[clean(words[position])] = (direction, width)
                position += 1
            position += 1
            continue
        if word in KEYWORDS:
            while words[position] != ";":
                position += 1
            position += 1
            continue

        # Cell instance with named connections
        if position + 2 < len(words) and words[position + 2] == "(" and words[position + 3] == ".":
            cell, name = word, clean(words[position + 1])
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise NetlistError(f"{path}: instance {name}: unexpected '{words[position]}'")
                pin = words[position + 1]
                if words[position + 2] != "(":
                    raise NetlistError(f"{path}: instance {name}: pin {pin} has no connection")
                nets, position = expression(words, position + 3)
                if words[position] != ")":
                    raise NetlistError(f"{path}: instance {name}: pin {pin} is not closed")
                pins[pin] = nets
                position += 1
            if words[position + 1] != ";":
                raise NetlistError(f"{path}: instance {name} is not closed")
            if name in instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            instances[name] = Instance(name, cell, pins)
            position += 2
            continue

        # A pinless instance (taps and fill)
        if position + 3 < len(words) and words[position + 2] == "(" and words[position + 3] == ")":
            instances[clean(words[position + 1])] = Instance(clean(words[position + 1]), word, {})
            position += 5
            continue

        raise NetlistError(f"{path}: cannot read the statement at '{word}'")

    if position >= len(words):
        raise NetlistError(f"{path}: no endmodule")
    return Netlist(module, ports, instances)


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def is_physical(cell):
    return cell.startswith(PHYSICAL)


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_repeater(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV")) and flavour(cell) is not None


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def kit_outputs(cell, pin):
    # Output pins of the kit cells and of the two SRAM macros
    if cell.startswith("fake"):
        return pin.endswith("_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
