#!/usr/bin/env python3
# =============================================================================
# equiv_report.py : verdict line of one eqcheck run
# =============================================================================

import argparse
import json
import os
import re
import sys


def summary(report):
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    counted = report.get("counted") or {}
    resources = report.get("resources") or {}
    stores = counted.get("stores") or ["?", "?"]
    return (f"{comparison.get('compare_points_compared', 0)} points compared, "
            f"{diagnosis.get('failing_found', 0)} failing and {diagnosis.get('undecided', 0)} undecided; "
            f"{counted.get('outputs_compared', '?')} outputs, {counted.get('box_pins_compared', '?')} box pins, "
            f"{stores[0]} and {stores[1]} registers; {resources.get('wall_s', 0):.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--fault", action="store_true", help="expect the run to fail on the changed gate")
    arguments = parser.parse_args()

    name = f"equiv fault {arguments.level}" if arguments.fault else f"equiv {arguments.level}"
    path = os.path.join(arguments.folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        code = report["exit_code"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: no readable report ({error}), exit {arguments.status}, see {arguments.folder}")
        sys.exit(1)

    why = report.get("why") or report.get("claim") or ""
    print(f"{name}: {verdict} (exit {arguments.status}), {summary(report)}")
    if why:
        print(f"{name}: {why}")

    # A real fault can end with no answer (exit 2), so the bad copy counts as
    # caught when the run does not pass and names the flop behind the gate.
    if arguments.fault:
        try:
            with open(os.path.join(arguments.folder, "edit.log")) as handle:
                edit = handle.read()
        except OSError as error:
            print(f"FAIL {name}: no record of the changed gate ({error})")
            sys.exit(1)
        match = re.search(r"before the D input of \\?(\S+)", edit)
        if not match:
            print(f"FAIL {name}: the record of the changed gate names no flop")
            sys.exit(1)
        flop = match.group(1)
        if arguments.status == 0 or verdict == "EQUIVALENT":
            print(f"FAIL {name}: the copy with the changed gate passed")
            sys.exit(1)
        if flop not in json.dumps(report):
            print(f"FAIL {name}: the run failed without naming {flop}")
            sys.exit(1)
        print(f"PASS {name}: the copy failed at {flop}, behind the changed gate")
        return

    if arguments.status != 0 or code != 0 or verdict != "EQUIVALENT":
        print(f"FAIL {name}: {verdict}, see {arguments.folder}/eqcheck.out")
        sys.exit(1)
    print(f"PASS {name}: the final netlist is equivalent to the RTL")


if __name__ == "__main__":
    main()
