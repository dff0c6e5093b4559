#!/usr/bin/env python3
# =============================================================================
# crossing_slack.py : worst slack between two clocks in sign-off timing
# =============================================================================

import argparse
import sys


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="timing table of one mode and corner from a sign-off run")
    parser.add_argument("--clocks", nargs=2, default=["clk", "axi_clk"])
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    arguments = parser.parse_args()

    clock_of = {}
    slacks = []
    try:
        with open(arguments.tsv) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and len(fields) >= 3:
                    clock_of[instance(fields[2])] = fields[1]
                elif fields[0] == "slack" and len(fields) >= 7 and fields[2] == arguments.check:
                    slacks.append((float(fields[4]), fields[5], fields[6]))
    except OSError as error:
        print(f"crossing slack: cannot run: {error}")
        return 1
    if not clock_of or not slacks:
        print(f"crossing slack: cannot run: no sink or {arguments.check} slack lines in {arguments.tsv}")
        return 1

    # Paths whose two ends sit on different clocks of the pair
    pair = set(arguments.clocks)
    crossing = []
    for slack, endpoint, startpoint in slacks:
        start_clock = clock_of.get(instance(startpoint))
        end_clock = clock_of.get(instance(endpoint))
        if start_clock in pair and end_clock in pair and start_clock != end_clock:
            crossing.append((slack, start_clock, end_clock, startpoint, endpoint))
    if not crossing:
        print(f"crossing slack: no {arguments.check} path between {' and '.join(arguments.clocks)}")
        return 1
    for start_clock, end_clock in [tuple(arguments.clocks), tuple(reversed(arguments.clocks))]:
        paths = [path for path in crossing if path[1] == start_clock and path[2] == end_clock]
        if paths:
            slack, _, _, startpoint, endpoint = min(paths)
            print(f"{arguments.check} {start_clock} to {end_clock}: {1000 * slack:.1f} ps over {len(paths)} endpoints, "
                  f"worst {startpoint} to {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
