#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : a LEF abstract against release 1.3's
# ============================================================================

import argparse
import collections
import json
import subprocess
import sys

SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
SHOWN = 20


class LefError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def database_units(word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        return word


def read_abstract(path):
    """Header, pins and obstructions of the one macro, in database units."""
    units, macro = 1000, None
    header, pins, obstructions = {}, {}, []
    state, pin, layer = "top", None, None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        unparsed = LefError(f"{path} line {number}: unparsed line: {line.strip()}")
        if not words:
            continue

        if state == "top":
            if words[0] == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and not macro:
                macro, state = words[1], "macro"
            elif words[:2] == ["END", "LIBRARY"]:
                break
            elif words[-1] != ";":
                raise unparsed
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif words[:2] == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if words[0] == "PIN":
                pin, state = words[1], "pin"
                pins[pin] = {"shapes": []}
            elif words[0] == "OBS":
                state, layer = "obs", None
            elif words == ["END", macro]:
                state = "top"
            elif words[-1] == ";":
                header[words[0]] = tuple(database_units(word, units) for word in words[1:-1])
            else:
                raise unparsed
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3:
                pins[pin][words[0]] = words[1]
            elif words == ["PORT"]:
                state, layer = "port", None
            elif words == ["END", pin]:
                state = "macro"
            else:
                raise unparsed
        else:
            shapes = pins[pin]["shapes"] if state == "port" else obstructions
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6:
                x0, y0, x1, y1 = (database_units(word, units) for word in words[1:5])
                if not all(isinstance(value, int) for value in (x0, y0, x1, y1)):
                    raise unparsed
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise unparsed
    if not macro or state != "top":
        raise LefError(f"{path}: no complete macro")
    size = header.get("SIZE", ())
    if len(size) != 3 or size[1] != "BY" or not all(isinstance(value, int) for value in size[::2]):
        raise LefError(f"{path}: no SIZE of the macro")
    header.setdefault("ORIGIN", (0, 0))
    for entry in pins.values():
        entry["shapes"].sort()
    return {"units": units, "macro": macro, "header": header, "pins": pins, "obstructions": sorted(obstructions)}


def read_layer_types(path):
    """Type of each layer that the technology LEF defines."""
    types, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["TYPE"]:
                types[layer] = words[1]
            elif layer and words == ["END", layer]:
                layer = None
    if not types:
        raise LefError(f"{path}: no layers")
    return types


def settings_tech_lef(path):
    script = f"source {{{path}}}\nputs $tech_lef\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise LefError(f"{path}: no tech_lef ({result.stderr.strip()})")
    return result.stdout.strip()


# ============================================================================
# Comparison
# ============================================================================


def shape_text(shape, units):
    return f"{shape[0]} " + " ".join(microns(value, units) for value in shape[1:])


def compare_shapes(failures, label, shapes, reference, units):
    missing = sorted((collections.Counter(reference) - collections.Counter(shapes)).elements())
    extra = sorted((collections.Counter(shapes) - collections.Counter(reference)).elements())
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        failures.append(f"{label} lacks the reference's {shape_text(missing[0], units)}{more}")
    if extra:
        more = f" and {len(extra) - 1} more" if len(extra) > 1 else ""
        failures.append(f"{label} has {shape_text(extra[0], units)}{more}, which the reference lacks")


def compare(abstract, reference, layer_types):
    failures = []
    units = reference["units"]
    if abstract["units"] != units:
        failures.append(f"database units {abstract['units']}, the reference's {units}")
        return failures, []
    if abstract["macro"] != reference["macro"]:
        failures.append(f"macro {abstract['macro']}, the reference's {reference['macro']}")

    # Outline and header
    for keyword in sorted(set(abstract["header"]) | set(reference["header"])):
        ours, theirs = abstract["header"].get(keyword), reference["header"].get(keyword)
        if ours != theirs:
            text = [" ".join(microns(value, units) if isinstance(value, int) else value for value in entry)
                    if entry is not None else "none" for entry in (ours, theirs)]
            failures.append(f"{keyword} {text[0]}, the reference's {text[1]}")

    # Pins, supplies included
    for name in SUPPLIES:
        layers = {shape[0] for shape in reference["pins"].get(name, {}).get("shapes", [])}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                failures.append(f"the reference's {name} has no shape on {layer}")
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name} is not in the reference")
    for name in sorted(set(abstract["pins"]) & set(reference["pins"])):
        ours, theirs = abstract["pins"][name], reference["pins"][name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if ours.get(keyword) != theirs.get(keyword):
                failures.append(f"pin {name} {keyword} {ours.get(keyword, 'none')}, "
                                f"the reference's {theirs.get(keyword, 'none')}")
        compare_shapes(failures, f"pin {name}", ours["shapes"], theirs["shapes"], units)

    # Obstructions, equal but for implant layers
    implants = []
    layers = {shape[0] for shape in abstract["obstructions"] + reference["obstructions"]}
    for layer in sorted(layers):
        ours = [shape for shape in abstract["obstructions"] if shape[0] == layer]
        theirs = [shape for shape in reference["obstructions"] if shape[0] == layer]
        if layer_types.get(layer) == "IMPLANT":
            if ours != theirs:
                implants.append(layer)
            continue
        compare_shapes(failures, f"obstruction layer {layer}", ours, theirs, units)
    return failures, implants


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("--reference", required=True, help="release 1.3's abstract")
    parser.add_argument("--report", required=True, help="JSON report")
    parser.add_argument("--tech-lef", help="the kit's technology LEF, by default that of the settings")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    try:
        tech_lef = arguments.tech_lef or settings_tech_lef(arguments.settings)
        layer_types = read_layer_types(tech_lef)
        abstract = read_abstract(arguments.lef)
        reference = read_abstract(arguments.reference)
    except (LefError, OSError) as error:
        print(f"FAIL abstract: {error}")
        print("ABSTRACT CHECK FAIL: the abstracts could not be read")
        return 1
    failures, implants = compare(abstract, reference, layer_types)

    supply_shapes = {name: len(abstract["pins"].get(name, {}).get("shapes", [])) for name in SUPPLIES}
    with open(arguments.report, "w") as handle:
        json.dump({"lef": arguments.lef, "reference": arguments.reference, "tech_lef": tech_lef,
                   "pins": len(abstract["pins"]), "supply_shapes": supply_shapes,
                   "obstructions": len(abstract["obstructions"]), "implant_layers_differing": implants,
                   "failures": failures, "pass": not failures}, handle, indent=2)

    for failure in failures[:SHOWN]:
        print(f"FAIL abstract: {failure}")
    if len(failures) > SHOWN:
        print(f"     and {len(failures) - SHOWN} more differences in {arguments.report}")
    if failures:
        print(f"ABSTRACT CHECK FAIL: {len(failures)} differences from {arguments.reference}, "
              f"implant layers differing: {' '.join(implants) or 'none'}")
    else:
        print(f"ABSTRACT CHECK PASS: {len(abstract['pins'])} pins, {supply_shapes['VDD']} VDD and "
              f"{supply_shapes['VSS']} VSS shapes, outline and {len(abstract['obstructions'])} obstructions "
              f"equal to {arguments.reference}, implant layers differing: {' '.join(implants) or 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
