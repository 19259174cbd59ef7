#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage flavours of the cells
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

import gate_netlist

TARGET = 0.35
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Accumulator entry flops of the three plane files in every lane
ENTRY_FLOP = re.compile(r"(^|\.)u_accumulator[^.]*\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="JSON report")
    arguments = parser.parse_args()

    try:
        netlist = gate_netlist.read(arguments.netlist)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL flavours: {error}")
        return 1

    # Taps and fill carry no logic and macros no flavour, so neither is counted
    counts = collections.Counter()
    unknown = collections.Counter()
    entry_flops = 0
    slvt_entry_flops = []
    for instance in netlist.instances.values():
        cell = instance.cell
        if gate_netlist.is_physical(cell) or cell.startswith("fake"):
            continue
        flavour = gate_netlist.flavour(cell)
        if flavour not in FLAVOURS:
            unknown[cell] += 1
            continue
        counts[FLAVOURS[flavour]] += 1
        if gate_netlist.is_flop(cell) and ENTRY_FLOP.search(instance.name):
            entry_flops += 1
            if flavour == "SL":
                slvt_entry_flops.append(instance.name)

    total = sum(counts.values())
    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} cells of no known flavour, such as {unknown.most_common(1)[0][0]}")
    if total == 0:
        failures.append("no standard cells found")
    if entry_flops == 0:
        failures.append("no accumulator entry flops found under u_accumulator")
    share = counts["SLVT"] / total if total else 1.0
    if share > TARGET:
        failures.append(f"SLVT on {100 * share:.1f}% of cells, above {100 * TARGET:.0f}%")
    if slvt_entry_flops:
        failures.append(f"{len(slvt_entry_flops)} accumulator entry flops are SLVT, such as {slvt_entry_flops[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        json.dump({
            "netlist": arguments.netlist,
            "cells": total,
            "by_flavour": dict(counts),
            "slvt_share": round(share, 4),
            "target": TARGET,
            "entry_flops": entry_flops,
            "slvt_entry_flops": slvt_entry_flops,
            "failures": failures,
            "pass": not failures,
        }, handle, indent=2)

    print(f"{'Flavour':<10}{'Cells':>8}{'Share':>9}")
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{name:<10}{counts[name]:>8}{100 * counts[name] / max(total, 1):>8.1f}%")
    print(f"{'total':<10}{total:>8}")
    print(f"accumulator entry flops: {entry_flops}, SLVT among them: {len(slvt_entry_flops)}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} SLVT share {100 * share:.1f}% of {total} cells (target at most {100 * TARGET:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
