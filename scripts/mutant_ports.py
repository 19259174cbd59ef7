#!/usr/bin/env python3
# ============================================================================
# mutant_ports.py : block outputs of mutants against the clean design
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "mutant_ports_tb"
TOP_FILE = os.path.join(ROOT, "tests", "own", "mutant_ports", "mutant_ports_tb.sv")
CLEAN = 150
RUN_SECONDS = 120

# field order of the PORTS lines
PORTS = ("reg_clk_phase", "s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
         "s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
         "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "scan_out")


class RunError(Exception):
    pass


def block_outputs():
    with open(os.path.join(ROOT, "rtl", "griselinia_cs.sv")) as handle:
        text = handle.read()
    start = text.index("module griselinia_cs")
    header = text[start:text.index(");", start)]
    return set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header))


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def build(mutants, out):
    # The mutated design is built exactly as the mutant check builds it, with
    # this top around the testbench and the objects in our own folder.
    command_file = os.path.join(mutants, "bench0", "build.log.cmd")
    if not os.path.isfile(command_file):
        raise RunError(f"missing {command_file}")
    with open(command_file) as handle:
        line = handle.read().strip()
    if "&&" not in line:
        raise RunError(f"{command_file}: no 'cd DIR && verilator' line")
    words = shlex.split(line.split("&&", 1)[1])
    if words[0] != "verilator" or "--Mdir" not in words or "--top-module" not in words:
        raise RunError(f"{command_file}: unexpected command {words[:3]}")

    objects = os.path.join(out, "obj")
    words[words.index("--Mdir") + 1] = objects
    words[words.index("--top-module") + 1] = TOP
    words.append(TOP_FILE)

    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise RunError(f"verilator failed, see {log}")
        result = subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "4",
                                 "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                                cwd=out, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise RunError(f"C++ compile failed, see {log}")
    return os.path.join(objects, "bench")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(binary, plusargs, mutant, out):
    name = run_name(plusargs)
    log = os.path.join(out, f"{mutant}.{name}.log")
    command = [binary, "+verilator+seed+1", "+verilator+rand+reset+1", *plusargs.split(),
               "+period_ns=0.941", f"+signoff_mutant={mutant}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise RunError(f"mutant {mutant} {name}: no end after {RUN_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RunError(f"mutant {mutant} {name}: exit code {result.returncode}, see {log}")

    cycles = []
    verdict = None
    for line in result.stdout.splitlines():
        if line.startswith("PORTS "):
            fields = line.split()
            if len(fields) != len(PORTS) + 2 or int(fields[1]) != len(cycles):
                raise RunError(f"{log}: unreadable line '{line[:60]}'")
            cycles.append(fields[2:])
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line.split(":")[0]
    if not cycles or verdict is None:
        raise RunError(f"mutant {mutant} {name}: no port lines or no verdict, see {log}")
    return cycles, verdict


def compare(clean, mutated):
    for cycle, (before, after) in enumerate(zip(clean, mutated)):
        if before != after:
            ports = [f"{port} {old} -> {new}" for port, old, new in zip(PORTS, before, after)
                     if old != new]
            differing = sum(1 for old, new in zip(clean, mutated) if old != new)
            return f"cycle {cycle}: {', '.join(ports)} ({differing} cycles differ)"
    if len(clean) != len(mutated):
        return f"run length {len(mutated)} cycles against {len(clean)}"
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare block outputs of mutants with the clean design.")
    parser.add_argument("mutant", type=int, nargs="+")
    parser.add_argument("--mutants", default=os.path.join(ROOT, "build", "signoff", "griselinia_cs", "mutants"),
                        help="folder of the last mutant check (mutated.v and bench0/)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_ports"))
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run)")
    arguments = parser.parse_args()

    try:
        if block_outputs() != set(PORTS):
            raise RunError(f"block outputs {sorted(block_outputs())} are not the printed ports")
        with open(os.path.join(ROOT, "design.json")) as handle:
            runs = arguments.run or json.load(handle)["bench"]["plusargs"]
        out = os.path.abspath(arguments.out)
        binary = build(os.path.abspath(arguments.mutants), out)

        differences = 0
        for plusargs in runs:
            clean, verdict = simulate(binary, plusargs, CLEAN, out)
            if verdict != "BENCH PASS":
                raise RunError(f"clean run {run_name(plusargs)} does not pass")
            for mutant in arguments.mutant:
                mutated, verdict = simulate(binary, plusargs, mutant, out)
                difference = compare(clean, mutated)
                if difference:
                    differences += 1
                    print(f"mutant {mutant} {run_name(plusargs)}: {difference}, {verdict}")
                else:
                    print(f"mutant {mutant} {run_name(plusargs)}: no port differs in {len(clean)} cycles,"
                          f" {verdict}")
                sys.stdout.flush()
    except (RunError, OSError, ValueError, KeyError) as error:
        print(f"mutant_ports: {error}", file=sys.stderr)
        return 2

    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
