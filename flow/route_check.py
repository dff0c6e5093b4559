# =============================================================================
# route_check.py : routed level against violations, opens and slack
# =============================================================================

import argparse
import fnmatch
import os
import sys

# Figures of the detailed-route summary, each with the pending key that may
# excuse it. A figure counts against the level when the test holds.
CHECKS = [
    ("drc_violations",     "routing", lambda value: value > 0),
    ("checked_violations", "routing", lambda value: value > 0),
    ("unrouted_nets",      "routing", lambda value: value > 0),
    ("wiring_faults",      "routing", lambda value: value > 0),
    ("wns_ps",             "slack",   lambda value: value < 0),
    ("hold_wns_ps",        "slack",   lambda value: value < 0),
]


def arguments():
    parser = argparse.ArgumentParser(description="check a routed level's summary")
    parser.add_argument("level")
    parser.add_argument("--summary", help="default build/LEVEL/reports/8_droute.rpt")
    parser.add_argument("--stamp", help="default build/LEVEL/8_droute.sha256")
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args()


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


# Rows are KEY REASON, keyed LEVEL:CHECK or LEVEL:CHECK:ITEM, with * allowed.
def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def pending(keys, level, check):
    return any(fnmatch.fnmatchcase(f"{level}:{check}", key) for key in keys)


def main():
    args = arguments()
    summary = args.summary or f"build/{args.level}/reports/8_droute.rpt"
    stamp = args.stamp or f"build/{args.level}/8_droute.sha256"

    # The stage runner writes the stamp only when the stage ends well and
    # removes it before a new run, so a summary without it is from a run
    # that failed.
    if not os.path.exists(stamp):
        print(f"{args.level}: cannot check, the stage left no stamp {stamp}")
        return 1
    try:
        figures = read_summary(summary)
        keys = read_pending(args.pending)
    except OSError as error:
        print(f"{args.level}: cannot check, {error}")
        return 1

    failed = 0
    for name, check, fails in CHECKS:
        if name not in figures:
            print(f"{args.level}: cannot check, no {name} in {summary}")
            failed += 1
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"{args.level}: cannot check, {name} reads '{figures[name]}'")
            failed += 1
            continue
        if not fails(value):
            verdict = "pass"
        elif pending(keys, args.level, check):
            verdict = f"pending ({args.level}:{check})"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{args.level}: {name:<20} {figures[name]:>10}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
