#!/usr/bin/env python3
# ============================================================================
# vcd_pins.py : net-level VCD extended with the cell pins
# ============================================================================

import argparse
import collections
import shutil
import sys

import gate_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd", help="dump of the block's own nets")
    parser.add_argument("--scope", required=True, help="scope of the block, such as tb/bench/dut")
    parser.add_argument("--out", required=True, help="VCD with the pins declared")
    arguments = parser.parse_args()

    try:
        netlist = gate_netlist.read(arguments.netlist)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL pin activity: {error}")
        return 1
    block_scope = arguments.scope.split("/")

    with open(arguments.vcd) as source, open(arguments.out, "w") as target:
        scopes = []
        codes = {}
        finished = False
        for line in source:
            words = line.split()

            # Scope tracking
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$var"] and scopes == block_scope and words[2] == "1":
                codes[gate_netlist.clean(words[4])] = words[3]
            elif words[:1] == ["$upscope"]:
                # The power reader annotates pins, never nets, and a dump of
                # every cell's ports drags in the kit models' inner wires
                # (2.4 GB for the workload). Each pin is declared here under
                # its net's code instead.
                if scopes == block_scope:
                    pins = collections.defaultdict(list)
                    for instance in netlist.instances.values():
                        for pin, nets in instance.pins.items():
                            if len(nets) == 1 and nets[0] in codes:
                                pins[instance.name].append((pin, codes[nets[0]]))
                    for name, entries in pins.items():
                        target.write(f"$scope module \\{name} $end\n")
                        for pin, code in entries:
                            target.write(f"$var wire 1 {code} {pin} $end\n")
                        target.write("$upscope $end\n")
                    print(f"{len(codes)} nets, {sum(len(entries) for entries in pins.values())} pins "
                          f"of {len(pins)} cells declared")
                scopes.pop()
            target.write(line)
            if words[:1] == ["$enddefinitions"]:
                finished = True
                break

        if not finished or not codes:
            print(f"FAIL pin activity: no nets of scope {arguments.scope} in {arguments.vcd}")
            return 1
        shutil.copyfileobj(source, target, 1 << 20)
    return 0


if __name__ == "__main__":
    sys.exit(main())
