#!/usr/bin/env python3
# =============================================================================
# equiv_report.py : verdict line of one eqcheck run
# =============================================================================

import argparse
import json
import os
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
            f"{stores[0]} and {stores[1]} registers; {resources.get('wall_s') or 0:.0f} s")


def fault_problem(arguments, report):
    try:
        with open(os.path.join(arguments.baseline, "report.json")) as handle:
            baseline = json.load(handle)
        with open(os.path.join(arguments.baseline, "in", "net.v")) as handle:
            unchanged = handle.read().splitlines()
        with open(os.path.join(arguments.folder, "in", "net.v")) as handle:
            changed = handle.read().splitlines()
    except (OSError, ValueError) as error:
        return f"no unchanged run to compare with ({error})"
    if baseline.get("verdict") != "EQUIVALENT" or baseline.get("exit_code") != 0:
        return f"the unchanged copy did not pass ({baseline.get('verdict')}), so no failure can be put down to the gate"
    lines = [index for index, (old, new) in enumerate(zip(unchanged, changed)) if old != new]
    if len(unchanged) != len(changed) or len(lines) != 1:
        return f"the copies differ in {len(lines)} lines, not in the changed gate alone"
    print(f"equiv fault {arguments.level}: line {lines[0] + 1}: {changed[lines[0]].strip()}")
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--fault", action="store_true", help="expect the run to fail on the changed gate")
    parser.add_argument("--baseline", help="folder of the run on the unchanged copy")
    arguments = parser.parse_args()
    if arguments.fault and not arguments.baseline:
        parser.error("--fault needs --baseline")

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

    # A real fault can end with no answer (exit 2), and a difference shows
    # at an output or macro pin, frames after the gate. So the bad copy
    # counts as caught when it fails while the unchanged copy passed, and
    # the two differ in the changed gate alone.
    if arguments.fault:
        problem = fault_problem(arguments, report)
        if problem:
            print(f"FAIL {name}: {problem}")
            sys.exit(1)
        if arguments.status == 0 or verdict == "EQUIVALENT":
            print(f"FAIL {name}: the copy with the changed gate passed")
            sys.exit(1)
        print(f"PASS {name}: the copy with the changed gate failed, the unchanged copy passed")
        return

    if arguments.status != 0 or code != 0 or verdict != "EQUIVALENT":
        print(f"FAIL {name}: {verdict}, see {arguments.folder}/eqcheck.out")
        sys.exit(1)
    print(f"PASS {name}: the final netlist is equivalent to the RTL")


if __name__ == "__main__":
    main()
