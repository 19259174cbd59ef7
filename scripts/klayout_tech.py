#!/usr/bin/env python3
# ============================================================================
# klayout_tech.py : run-time KLayout technology for the GDS merge
# ============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True, help="the platform's .lyt")
    parser.add_argument("--def-dir", required=True, help="folder of the DEF that is streamed")
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+", help="technology LEF first, then the cell and macro LEFs")
    arguments = parser.parse_args()

    text = open(arguments.technology).read()
    if text.count("<lef-files>") != 1:
        print(f"FAIL {arguments.technology}: expected one <lef-files> entry")
        return 1

    # KLayout reads relative paths from the DEF's real folder, which differs
    # from the written one when the build folder is a link, and a path that it
    # cannot find only costs the layout its vias, with a warning. The paths are
    # therefore made relative to the real folder.
    real_dir = os.path.realpath(arguments.def_dir)
    entries = []
    for lef in arguments.lefs:
        if not os.path.isfile(lef):
            print(f"FAIL missing LEF {lef}")
            return 1
        entries.append(f"<lef-files>{os.path.relpath(os.path.realpath(lef), real_dir)}</lef-files>")

    text = re.sub(r"<lef-files>.*?</lef-files>", "".join(entries), text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
