#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a netlist
# ============================================================================

import argparse
import json
import os
import re
import sys

import gate_netlist

CHAINS = 8


def stitched_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def reached(netlist, net):
    # Scan inputs and scan output ports behind a net, through repeaters,
    # with the number of inverters on the way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append((current, inversions))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.instances[name].cell
            if pin == "SI" and gate_netlist.is_flop(cell):
                found.append((name, inversions))
            elif pin == "A" and gate_netlist.is_repeater(cell):
                output = netlist.instances[name].pins.get("Y", [None])[0]
                if output:
                    pending.append((output, inversions + gate_netlist.is_inverter(cell)))
    return found


def trace(netlist, chain, claimed):
    members = []
    inverters = 0
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    while True:
        links = reached(netlist, net)
        if len(links) != 1:
            names = ", ".join(name for name, _ in links[:3]) or "nothing"
            return members, inverters, f"after {len(members)} flops the chain reaches {len(links)} scan inputs ({names})"
        name, inversions = links[0]
        inverters += inversions
        if name == end:
            return members, inverters, None
        if name.startswith("scan_out["):
            return members, inverters, f"ends at {name}"
        if name in claimed:
            return members, inverters, f"runs into {name}, already on chain {claimed[name]}"
        claimed[name] = chain
        members.append(name)
        net = netlist.instances[name].pins.get("QN", [None])[0]
        if net is None:
            return members, inverters, f"flop {name} has no QN net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", required=True, help="log of the stitch stage with the chain lengths")
    parser.add_argument("--report", required=True, help="JSON report with every chain in order")
    parser.add_argument("--plusargs", required=True, help="plusargs of the shift simulation")
    arguments = parser.parse_args()

    try:
        netlist = gate_netlist.read(arguments.netlist)
        netlist.connect(gate_netlist.kit_outputs)
        expected = stitched_lengths(arguments.stitch_log)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    failures = []
    if sorted(expected) != list(range(CHAINS)):
        failures.append(f"the stitch log gives lengths for chains {sorted(expected)}, not 0 to {CHAINS - 1}")

    # Spare flops, named spare_*, belong on no chain
    spares = {name for name, instance in netlist.instances.items()
              if instance.cell.startswith("SDF") and name.startswith("spare_")}
    flops = {name for name, instance in netlist.instances.items()
             if instance.cell.startswith("SDF") and name not in spares}
    plain = [name for name, instance in netlist.instances.items()
             if gate_netlist.is_flop(instance.cell) and name not in flops and name not in spares]
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")

    claimed = {}
    chains = []
    for chain in range(CHAINS):
        members, inverters, problem = trace(netlist, chain, claimed)
        length = len(members)
        if problem:
            failures.append(f"chain {chain}: {problem}")
        if chain in expected and length != expected[chain]:
            failures.append(f"chain {chain}: {length} flops in the netlist, {expected[chain]} stitched")
        chains.append({"chain": chain, "length": length, "inverters": inverters, "flops": members})
        print(f"chain {chain}: {length:5d} flops, {inverters} inverters, "
              f"{expected.get(chain, '?')} stitched")

    lost = flops - set(claimed)
    if lost:
        failures.append(f"{len(lost)} scan flops are on no chain, such as {sorted(lost)[0]}")
    chained_spares = spares & set(claimed)
    if chained_spares:
        failures.append(f"{len(chained_spares)} spare flops are on a chain, such as {sorted(chained_spares)[0]}")
    if not spares:
        failures.append("no spare flops found")
    print(f"spare flops: {len(spares - chained_spares)} of {len(spares)} on no chain")
    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # The simulation takes its lengths from the stitch log, so that a wrong
    # netlist is measured against the chains that were meant.
    with open(arguments.plusargs, "w") as handle:
        for chain in range(CHAINS):
            length = expected.get(chain, 0)
            inversion = (length + chains[chain]["inverters"]) % 2
            handle.write(f"+chain_length{chain}={length} +chain_invert{chain}={inversion}\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump({"netlist": arguments.netlist, "stitched": expected, "failures": failures,
                   "pass": not failures, "chains": chains}, handle, indent=1)

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan structure: {len(claimed)} of {len(flops)} scan flops on {CHAINS} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
