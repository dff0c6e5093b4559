#!/usr/bin/env python3
# =============================================================================
# make_fault.py : partition parasitics with one net overloaded
# =============================================================================

import argparse
import re
import sys

NUMBER = r"[-+0-9.eE]+"


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="parasitics to copy")
    parser.add_argument("--net", required=True, help="net whose capacitance is multiplied")
    parser.add_argument("--factor", required=True, type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        lines = handle.readlines()

    # The file names its nets by index
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == arguments.net and fields[0].startswith("*"):
            index = fields[0]
            break
    if index is None:
        sys.exit(f"make_fault: no net {arguments.net} in {arguments.spef}")

    # Ground and coupling capacitances of the net, and its total
    inside = False
    in_caps = False
    changed = 0
    before = after = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            inside = line.split()[1] == index
            if inside:
                head, total = line.split()[1:3]
                before = float(total)
                after = scale(total, arguments.factor)
                lines[number] = f"*D_NET {head} {after}\n"
            continue
        if not inside:
            continue
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*END"):
            break
        elif line.startswith("*"):
            in_caps = False
        elif in_caps:
            match = re.match(r"^(\d+(?:\s+\S+){1,2}\s+)(" + NUMBER + r")\s*$", line)
            if not match:
                sys.exit(f"make_fault: line {number + 1} of {arguments.spef} is no capacitance: {line.strip()}")
            lines[number] = match.group(1) + scale(match.group(2), arguments.factor) + "\n"
            changed += 1
    if before is None or changed == 0:
        sys.exit(f"make_fault: net {arguments.net} ({index}) has no capacitances")

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"make_fault: net {arguments.net} ({index}) from {before * 1000:.2f} fF to "
          f"{float(after) * 1000:.2f} fF, {changed} capacitances times {arguments.factor:g}, in {arguments.out}")


if __name__ == "__main__":
    main()
