#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : netlist copy with two scan inputs swapped
# ============================================================================

import argparse
import re
import sys

import gate_netlist
import scan_chains


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="the broken copy")
    parser.add_argument("--first", default="0:10", help="chain:position of one flop")
    parser.add_argument("--second", default="1:30", help="chain:position of the other")
    arguments = parser.parse_args()

    netlist = gate_netlist.read(arguments.netlist)
    netlist.connect(gate_netlist.kit_outputs)
    claimed = {}
    chains = [scan_chains.trace(netlist, chain, claimed)[0] for chain in range(scan_chains.CHAINS)]

    picks = []
    for choice in (arguments.first, arguments.second):
        chain, position = (int(value) for value in choice.split(":"))
        picks.append(chains[chain][position])

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Scan input text of each flop's instance statement
    spans = []
    for name in picks:
        start = text.find(f" {escaped(name)} (")
        if start < 0:
            print(f"FAIL no instance statement for {name}")
            return 1
        end = text.index(");", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            print(f"FAIL {name} has no SI connection")
            return 1
        spans.append((start + match.start(1), start + match.end(1), match.group(1)))

    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan inputs of {picks[0]} and {picks[1]} swapped in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
