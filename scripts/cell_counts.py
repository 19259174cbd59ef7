#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : cells per unit of a flat netlist
# ============================================================================

import argparse
import collections
import re
import sys

LANE_ESTIMATE = 12000
BLOCK_ESTIMATE = 6000

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def unit_of(name):
    name = name.lstrip("\\")
    if "." not in name:
        return "top level"
    return name.split(".", 1)[0]


def count(netlist):
    units = collections.Counter()
    registers = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            unit = unit_of(name)
            units[unit] += 1
            if cell.startswith(("DFF", "SDF")):
                registers[unit] += 1
    return units, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    units, registers = count(arguments.netlist)
    lanes = sorted((unit for unit in units if re.fullmatch(r"g_lane\[\d+\]", unit)), key=lambda unit: int(re.sub(r"\D", "", unit)))
    block = sorted(unit for unit in units if unit not in lanes)

    print(f"{'Unit':<28}{'Cells':>8}{'Flops':>8}{'Estimate':>10}")
    for unit in lanes:
        print(f"{unit:<28}{units[unit]:>8}{registers[unit]:>8}{LANE_ESTIMATE:>10}")
    for unit in block:
        print(f"{unit:<28}{units[unit]:>8}{registers[unit]:>8}{'':>10}")
    block_total = sum(units[unit] for unit in block)
    print(f"{'block level':<28}{block_total:>8}{sum(registers[u] for u in block):>8}{BLOCK_ESTIMATE:>10}")
    total = sum(units.values())
    estimate = LANE_ESTIMATE * len(lanes) + BLOCK_ESTIMATE
    print(f"{'total':<28}{total:>8}{sum(registers.values()):>8}{estimate:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
