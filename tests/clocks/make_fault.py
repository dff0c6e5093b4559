#!/usr/bin/env python3
# =============================================================================
# make_fault.py : clock buffer removed, or view insertion changed
# =============================================================================

import argparse
import re
import sys


# The instance's statement goes, and its output net keeps its loads with no
# driver. Prints the number of those loads.
def remove_buffer(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    statement = re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(arguments.instance) + r"[ \t]*\(.*?\);[ \t]*\n",
                           re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        sys.exit(f"make_fault: {len(found)} instances {arguments.instance} in {arguments.netlist}")
    output = re.search(r"\.Y\(\s*([^\s)]+)\s*\)", found[0])
    if not output:
        sys.exit(f"make_fault: {arguments.instance} has no output Y")
    text = statement.sub("", text)
    net = output.group(1)
    loads = len(re.findall(r"\.\w+\(\s*" + re.escape(net) + r"\s*\)", text))
    if loads == 0:
        sys.exit(f"make_fault: net {net} of {arguments.instance} has no load")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"make_fault: {arguments.instance} removed, net {net} left undriven at {loads} pins, in {arguments.out}",
          file=sys.stderr)
    print(loads)


# Every value of the clock pin's max_clock_tree_path tables grows by the
# given time.
def shift_view(arguments):
    with open(arguments.lib) as handle:
        lines = handle.readlines()
    inside_pin = inside_path = False
    changed = 0
    for number, line in enumerate(lines):
        if re.match(r'\s*pin\("?' + re.escape(arguments.pin) + r'"?\)\s*\{', line):
            inside_pin = True
        elif inside_pin and re.match(r'\s*pin\(', line):
            break
        elif inside_pin and "timing_type : max_clock_tree_path" in line:
            inside_path = True
        elif inside_path and re.match(r"\s*timing\(\)", line):
            inside_path = False
        elif inside_path and "values(" in line:
            head, numbers, tail = re.match(r'(.*values\(")([^"]*)(".*)', line, re.S).groups()
            numbers = ",".join(f"{float(value) + arguments.add:g}" for value in numbers.split(","))
            lines[number] = head + numbers + tail
            changed += 1
    if changed == 0:
        sys.exit(f"make_fault: no max_clock_tree_path of pin {arguments.pin} in {arguments.lib}")

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"make_fault: {changed} max_clock_tree_path tables of {arguments.pin} {arguments.add:+g} ps, "
          f"in {arguments.out}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    buffer = commands.add_parser("buffer")
    buffer.add_argument("--netlist", required=True)
    buffer.add_argument("--instance", required=True)
    buffer.add_argument("--out", required=True)
    view = commands.add_parser("view")
    view.add_argument("--lib", required=True)
    view.add_argument("--pin", default="clk")
    view.add_argument("--add", type=float, required=True, help="ps")
    view.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "buffer":
        remove_buffer(arguments)
    else:
        shift_view(arguments)


if __name__ == "__main__":
    main()
