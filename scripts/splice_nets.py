#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed nets copied into a patched DEF
# ============================================================================

import argparse
import re
import sys


def nets_section(lines):
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        raise ValueError("no NETS section")
    return start, end


def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"unparsed line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1]])
    routing = text.find("+ ROUTED")
    if routing >= 0:
        text = text[:routing]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the session that routed them")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    patched = open(arguments.patched).readlines()
    routed = open(arguments.routed).readlines()
    patched_start, patched_end = nets_section(patched)
    routed_start, routed_end = nets_section(routed)
    patched_nets = net_entries(patched, patched_start, patched_end)
    routed_nets = net_entries(routed, routed_start, routed_end)

    failures = []
    replacement = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in patched_nets else name
        if key not in patched_nets or key not in routed_nets:
            failures.append(f"{name} is missing from a DEF")
            continue
        if connections(patched, patched_nets[key]) != connections(routed, routed_nets[key]):
            failures.append(f"{name} has other connections in the routed DEF")
            continue
        span = routed_nets[key]
        text = "".join(routed[span[0]:span[1]])
        if "+ ROUTED" not in text and len(connections(routed, span)) > 1:
            failures.append(f"{name} is not routed")
            continue
        replacement[patched_nets[key][0]] = (patched_nets[key][1], text)

    if failures:
        for failure in failures:
            print(f"FAIL splice: {failure}")
        return 1

    with open(arguments.out, "w") as out:
        index = 0
        while index < len(patched):
            if index in replacement:
                end, text = replacement[index]
                out.write(text)
                index = end
                continue
            out.write(patched[index])
            index += 1
    print(f"splice: {len(replacement)} nets copied into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
