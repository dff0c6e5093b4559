#!/usr/bin/env python3
# =============================================================================
# make_fault.py : DEF copies with a flipped macro, stray pin, high wire
# =============================================================================

import argparse
import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Placed layout
# -----------------------------------------------------------------------------

def flip(lines, master):
    # DEF places the lower left corner of the oriented outline, so the
    # mirrored instance keeps its outline.
    component = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;.*)$")
    for index, line in enumerate(lines):
        match = component.match(line)
        if match and match.group(3) == master:
            orientation = match.group(4)
            if orientation not in FLIPPED:
                sys.exit(f"make_fault: cannot mirror orientation {orientation} of {match.group(2)}")
            lines[index] = match.group(1) + FLIPPED[orientation] + match.group(5)
            print(f"make_fault: {plain(match.group(2))} ({master}) {orientation} -> {FLIPPED[orientation]}")
            return
    sys.exit(f"make_fault: no placed instance of {master}")


def move_pin(lines, pin, edge):
    die = None
    for line in lines:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
    if die is None:
        sys.exit("make_fault: no DIEAREA")

    start = None
    for index, line in enumerate(lines):
        if re.match(r"^\s*- " + re.escape(pin) + r" \+ NET ", line):
            start = index
            break
    if start is None:
        sys.exit(f"make_fault: no port {pin}")

    # The port's first shape ends up touching the die's edge.
    shape = None
    for index in range(start + 1, min(start + 20, len(lines))):
        match = re.match(r"^\s*\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines[index])
        if match and shape is None:
            shape = [int(value) for value in match.groups()]
        match = re.match(r"^(\s*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$", lines[index])
        if match:
            if shape is None or match.group(5) != "N":
                break
            x, y = int(match.group(2)), int(match.group(3))
            if edge == "west":
                x = die[0] - shape[0]
            elif edge == "east":
                x = die[2] - shape[2]
            elif edge == "south":
                y = die[1] - shape[1]
            else:
                y = die[3] - shape[3]
            lines[index] = f"{match.group(1)}{x} {y}{match.group(4)}N{match.group(6)}"
            print(f"make_fault: port {pin} moved to ({x} {y}) on the {edge} edge")
            return
        if lines[index].rstrip().endswith(";"):
            break
    sys.exit(f"make_fault: cannot move port {pin}")


# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

def raise_wire(lines, layer, to_layer):
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = re.match(r"^(\s*(?:\+ ROUTED|NEW) )" + re.escape(layer) + r"( \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \).*)$", line)
        if match:
            lines[index] = match.group(1) + to_layer + match.group(2)
            print(f"make_fault: a {layer} wire of net {plain(net)} moved to {to_layer}")
            return
    sys.exit(f"make_fault: no wire on {layer}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    placed = commands.add_parser("placed", help="mirror a macro and move a port")
    placed.add_argument("--flip", required=True, help="master whose first placed instance is mirrored")
    placed.add_argument("--pin", required=True, help="port to move")
    placed.add_argument("--edge", required=True, choices=["west", "east", "north", "south"])
    routed = commands.add_parser("routed", help="move one wire segment up a layer")
    routed.add_argument("--layer", required=True)
    routed.add_argument("--to", required=True)
    for command in (placed, routed):
        command.add_argument("--def", dest="source", required=True)
        command.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    if arguments.command == "placed":
        flip(lines, arguments.flip)
        move_pin(lines, arguments.pin, arguments.edge)
    else:
        raise_wire(lines, arguments.layer, arguments.to)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
