#!/usr/bin/env python3
# ============================================================================
# grade_files.py : constraints and design file of a speed grade
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

# ============================================================================
# Port budgets
# ============================================================================

# Port groups whose budget is a share of the core clock period. Every other
# budget is an absolute time that the neighbours set, and stays as written.
PERIOD_SHARES = {"control_inputs": 0.5, "control_outputs": 0.5}

CLOCK = re.compile(r"^(create_clock -name core_clk -period )(\S+)( .*)$")
DELAY = re.compile(r"^(set_(?:input|output)_delay\s+\{\*\}\$\w+\s+-max\s+)(\S+)(\s+\$(\w+))\s*$")


def fail(message):
    print(f"FAIL grade files: {message}")
    sys.exit(1)


def read_period(settings):
    script = f"source {{{settings}}}\nputs $core_period\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{settings} sets no core_period: {result.stderr.strip()}")
    try:
        return float(result.stdout.strip())
    except ValueError:
        fail(f"core_period in {settings} is not a number: {result.stdout.strip()}")


def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


# ============================================================================
# Constraints
# ============================================================================

def write_constraints(template, output, period, settings):
    lines = open(template).read().splitlines()
    template_period = None
    for line in lines:
        found = CLOCK.match(line)
        if found:
            template_period = float(found.group(2))
    if template_period is None:
        fail(f"{template} defines no core_clk period")

    name = os.path.basename(output)
    result = [
        "# " + "=" * 76,
        f"# {name} : functional constraints at {number(period)} ps (generated)",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/grade_files.py from {template} and the core_period",
        f"# of {settings}. Port budgets that are a share of the period are scaled.",
    ]
    banner = 3 if all(line.startswith("#") for line in lines[:3]) else 0
    clocks = shares = 0
    for line in lines[banner:]:
        found = CLOCK.match(line)
        if found:
            line = f"{found.group(1)}{number(period)}{found.group(3)}"
            clocks += 1
        found = DELAY.match(line)
        if found and found.group(4) in PERIOD_SHARES:
            share = PERIOD_SHARES[found.group(4)]
            budget = float(found.group(2))
            if abs(budget - share * template_period) > 1e-6:
                fail(f"{found.group(4)} has {found.group(2)} ps in {template}, not {share:g} of {template_period:g} ps")
            line = f"{found.group(1)}{number(share * period)}{found.group(3)}"
            shares += 1
        result.append(line)

    expected = len(PERIOD_SHARES)
    if clocks != 1 or shares != expected:
        fail(f"{clocks} core_clk definitions and {shares} shared budgets in {template}, not 1 and {expected}")
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"grade files: {output} at core_clk {number(period)} ps, {shares} budgets scaled from {number(template_period)} ps")


# ============================================================================
# Design file
# ============================================================================

def write_design(template, output, period):
    design = json.load(open(template))
    clocks = design.get("clocks", [])
    if len(clocks) != 1:
        fail(f"{template} has {len(clocks)} clocks, not 1")
    clocks[0]["period_ns"] = round(period / 1000.0, 6)
    clocks[0]["target_ns"] = round(period / 1000.0, 6)
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade files: {output} at {clocks[0]['period_ns']} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="grade settings that set core_period (ps)")
    parser.add_argument("--sdc", nargs=2, metavar=("TEMPLATE", "OUTPUT"))
    parser.add_argument("--design", nargs=2, metavar=("TEMPLATE", "OUTPUT"))
    args = parser.parse_args()

    period = read_period(args.settings)
    if args.sdc:
        write_constraints(*args.sdc, period, args.settings)
    if args.design:
        write_design(*args.design, period)


if __name__ == "__main__":
    main()
