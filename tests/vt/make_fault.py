#!/usr/bin/env python3
# =============================================================================
# make_fault.py : netlist copy with every cell in SLVT
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_share import Unreadable, last_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    try:
        source = last_netlist(arguments.build, arguments.level)
    except Unreadable as error:
        sys.exit(f"make_fault: {error}")
    text = open(source).read()
    renamed, changes = re.subn(r"\b([A-Za-z0-9]+_ASAP7_75t_)(R|L)\b", r"\1SL", text)
    if changes == 0:
        sys.exit(f"make_fault: no RVT or LVT cell in {source}")

    os.makedirs(arguments.out_dir, exist_ok=True)
    target = os.path.join(arguments.out_dir, f"{arguments.level}_slvt{os.path.splitext(source)[1]}")
    with open(target, "w") as handle:
        handle.write(renamed)
    print(f"make_fault: {changes} cells of {source} renamed to SLVT", file=sys.stderr)
    print(target)


if __name__ == "__main__":
    main()
