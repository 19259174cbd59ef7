#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : nets and masks that a metal-only ECO changed
# ============================================================================

# Compares the ECO's final DEF with the release's, net by net. A net whose
# entry differs counts as rerouted, and every layer of a wire or via that
# one DEF has and the other lacks is a changed mask. A via counts on its cut
# layer and on both metal layers that it joins. Components, special nets and
# pins must be equal, since the base layers and the supply straps are frozen.

import argparse
import json
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        found[name] = match.group(1)
    vias = {}
    for match in re.finditer(r"^VIA (\S+)", text, re.M):
        vias[match.group(1)] = None
    return found


def entries(section):
    found = {}
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if statement.startswith("- "):
            found[statement.split()[1]] = statement
    return found


def shapes(statement):
    """Wire segments and vias of one net, each as (layers, text)."""
    routed = statement.find("+ ROUTED")
    if routed < 0:
        return set()
    found = set()
    for path in re.split(r"\bNEW\b", statement[routed + len("+ ROUTED"):]):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( [^)]* \)|RECT \( [^)]* \)|\bVIA\w+", path)
        last = None
        for item in points:
            if item.startswith("VIA"):
                found.add((via_layers(item), f"{item} {last}"))
            elif item.startswith("RECT"):
                found.add(((layer,), f"{layer} {last} {item}"))
            else:
                if last is not None:
                    found.add(((layer,), f"{layer} {last} {item}"))
                last = item
        if len(points) == 1 and last is not None:
            found.add(((layer,), f"{layer} {last}"))
    return found


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise ValueError(f"unknown via {name}")
    lower, upper = match.groups()
    return (f"M{lower}", f"V{lower}", f"M{upper}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="release's final DEF")
    parser.add_argument("eco", help="ECO's final DEF")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    try:
        before = sections(arguments.release)
        after = sections(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL eco changes: {error}")
        return 1

    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if before[name] != after[name]:
            failures.append(f"{name} differ")

    old_nets = entries(before["NETS"])
    new_nets = entries(after["NETS"])
    changed = sorted(name for name in set(old_nets) | set(new_nets) if old_nets.get(name) != new_nets.get(name))
    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))

    masks = {}
    lengths = {}
    try:
        for name in changed:
            old_shapes = shapes(old_nets.get(name, ""))
            new_shapes = shapes(new_nets.get(name, ""))
            for layers, _ in old_shapes ^ new_shapes:
                for layer in layers:
                    masks.setdefault(layer, set()).add(name)
            lengths[name] = (len(old_shapes), len(new_shapes))
    except ValueError as error:
        print(f"FAIL eco changes: {error}")
        return 1

    order = {f"{kind}{index}": 2 * index + (kind == "V") for kind in "MV" for index in range(10)}
    mask_list = sorted(masks, key=lambda layer: order.get(layer, 99))
    report = {
        "release": arguments.release, "eco": arguments.eco,
        "nets_changed": changed, "nets_added": added, "nets_removed": removed,
        "masks_changed": {layer: sorted(masks[layer]) for layer in mask_list},
        "shapes_before_after": lengths, "failures": failures, "pass": not failures,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)

    print(f"nets changed: {len(changed)} ({len(added)} new, {len(removed)} removed)")
    for name in changed:
        old_count, new_count = lengths[name]
        print(f"  {name}: {old_count} wire and via shapes before, {new_count} after")
    print(f"masks changed: {len(mask_list)} ({' '.join(mask_list)})")
    for layer in mask_list:
        print(f"  {layer}: {len(masks[layer])} nets")
    for failure in failures:
        print(f"FAIL eco changes: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} eco changes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
