#!/usr/bin/env python3
# ============================================================================
# gated_share.py : share of flops behind clock gates
# ============================================================================

import argparse
import collections
import json
import os
import sys

import gate_netlist

TARGET = 0.90
CLOCK_PORT = "clk"


def trace(netlist, net):
    # Walk back from a clock pin to the port through repeaters and gates
    gates = []
    seen = set()
    while True:
        if net == CLOCK_PORT:
            return "root", gates
        if net in seen:
            return "loop", gates
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven net {net}", gates
        name, _ = driver
        cell = netlist.instances[name].cell
        if gate_netlist.is_clock_gate(cell):
            gates.append(name)
            net = netlist.instances[name].pins["CLK"][0]
        elif gate_netlist.is_repeater(cell):
            net = netlist.instances[name].pins["A"][0]
        else:
            return f"logic cell {name} ({cell})", gates


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    try:
        netlist = gate_netlist.read(arguments.netlist)
        netlist.connect(gate_netlist.kit_outputs)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL gated share: {error}")
        return 1

    flops = [instance for instance in netlist.instances.values() if gate_netlist.is_flop(instance.cell)]
    if not flops:
        print("FAIL gated share: the netlist has no flops")
        return 1

    gated = collections.Counter()
    ungated = collections.Counter()
    unresolved = []
    for flop in flops:
        clock = flop.pins.get("CLK", [None])[0]
        ending, gates = trace(netlist, clock) if clock else ("unconnected clock pin", [])
        if ending != "root":
            unresolved.append(f"{flop.name}: {ending}")
            continue
        if gates:
            gated[unit_of(flop.name)] += 1
        else:
            ungated[unit_of(flop.name)] += 1

    total = len(flops)
    share = sum(gated.values()) / total
    passed = share >= TARGET and not unresolved

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump({
            "netlist": arguments.netlist,
            "flops": total,
            "gated": sum(gated.values()),
            "ungated": sum(ungated.values()),
            "unresolved": unresolved,
            "share": round(share, 4),
            "target": TARGET,
            "by_unit": {unit: {"gated": gated[unit], "ungated": ungated[unit]}
                        for unit in sorted(set(gated) | set(ungated))},
            "pass": passed,
        }, handle, indent=2)

    print(f"{'Unit':<28}{'Flops':>8}{'Gated':>8}{'Share':>8}")
    for unit in sorted(set(gated) | set(ungated)):
        count = gated[unit] + ungated[unit]
        print(f"{unit:<28}{count:>8}{gated[unit]:>8}{100 * gated[unit] / count:>7.1f}%")
    for line in unresolved[:20]:
        print(f"FAIL clock of {line} does not reach port {CLOCK_PORT}")
    if len(unresolved) > 20:
        print(f"FAIL ... {len(unresolved) - 20} more flops whose clock does not reach port {CLOCK_PORT}")
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict} gated share {100 * share:.1f}% of {total} flops (target at least {100 * TARGET:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
