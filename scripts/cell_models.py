#!/usr/bin/env python3
# ============================================================================
# cell_models.py : run-time kit cell models for every flavour
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

# The netlists run without timing, and a clock passes a gate or a buffer in
# zero time. A flop behind a deeper branch would then sample a neighbour's
# new output, so every flop output is delayed by 10 ps here.
FLOP_DELAY = "#(0.01)"


def split_primitives(text):
    primitives = re.findall(r"^primitive (\w+).*?^endprimitive\s*$", text, re.M | re.S)
    bodies = re.findall(r"^primitive \w+.*?^endprimitive\s*$", text, re.M | re.S)
    rest = re.sub(r"^primitive \w+.*?^endprimitive\s*$", "", text, flags=re.M | re.S)
    return dict(zip(primitives, bodies)), rest


def delay_flops(text):
    def module(match):
        body = match.group(0)
        if re.match(r"module (DFF|SDF)", body):
            body, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                  rf"\1buf {FLOP_DELAY} (\2, \3);", body, flags=re.M)
            if count != 1:
                raise ValueError(f"no output buffer found in {body.split('(')[0]}")
        return body
    return re.sub(r"^module .*?^endmodule", module, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True, help="folder for the models and their file list")
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(arguments.kit_dir, "empty.v")
    if len(sources) != 5 or not os.path.isfile(empty):
        print(f"FAIL cell models: expected five RVT model files and empty.v in {arguments.kit_dir}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    primitives = {}
    written = []
    for source in sources:
        with open(source) as handle:
            found, rest = split_primitives(handle.read())
        primitives.update({name: body for name, body in found.items() if name not in primitives})
        try:
            rest = delay_flops(rest)
        except ValueError as error:
            print(f"FAIL cell models: {os.path.basename(source)}: {error}")
            return 1
        for flavour in FLAVOURS:
            path = os.path.join(arguments.out, os.path.basename(source).replace("_RVT_", f"_{flavour}VT_"))
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", rest))
            written.append(path)

    # Taps and fill have no pins, and the kit models them as empty modules
    with open(empty) as handle:
        text = handle.read()
    for flavour in FLAVOURS:
        path = os.path.join(arguments.out, f"empty_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        written.append(path)

    path = os.path.join(arguments.out, "primitives.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    written.insert(0, path)

    with open(os.path.join(arguments.out, "cells.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in written) + "\n")
    print(f"{len(written)} model files, {len(primitives)} primitives, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
