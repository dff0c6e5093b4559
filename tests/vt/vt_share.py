#!/usr/bin/env python3
# =============================================================================
# vt_share.py : threshold flavour share of the final netlists
# =============================================================================

import argparse
import os
import re
import sys

SLVT_LIMIT = 0.28

# Netlists the flow writes, from the last stage back. The newest file among
# them is the level's last netlist.
CANDIDATES = ["final.v", "8_droute.def", "7_groute.def", "6_cts.def", "5_place.def"]

CELL     = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Unreadable(f"{path}: expected one module")
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in VERILOG_KEYWORDS:
            continue
        if len(words) < 3 or not re.match(r"^[A-Za-z_]\w*$", keyword) or "(" not in statement:
            raise Unreadable(f"{path}: cannot read statement '{' '.join(words)[:80]}'")
        masters.append((keyword, words[1]))
    return masters


def def_masters(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words)[:80]}'")
        masters.append((words[2], words[1]))
    if len(masters) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(masters)} components where the header gives {match.group(1)}")
    return masters


def count(path, blocks):
    masters = verilog_masters(path) if path.endswith(".v") else def_masters(path)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "physical": 0, "macros": 0}
    for block in blocks:
        counts[block] = 0
    for master, name in masters:
        if master in blocks:
            counts[master] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif master.startswith("fakeram"):
            counts["macros"] += 1
        else:
            match = CELL.match(master)
            if match is None:
                raise Unreadable(f"{path}: {name} is of {master}, which is neither a cell of the kit nor a macro")
            counts[FLAVOURS[match.group(1)]] += 1
    return counts


def last_netlist(build, level):
    found = [os.path.join(build, level, name) for name in CANDIDATES
             if os.path.isfile(os.path.join(build, level, name))]
    if not found:
        raise Unreadable(f"no netlist of {level} under {build}/{level} ({', '.join(CANDIDATES)})")
    return max(found, key=os.path.getmtime)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def share(counts):
    cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
    return cells, (counts["SLVT"] / cells if cells else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", default="rsm_top")
    parser.add_argument("--partition", default="map_engine")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist to count in place of the level's last one")
    arguments = parser.parse_args()

    chosen = {}
    for entry in arguments.netlist:
        level, _, path = entry.partition("=")
        chosen[level] = path

    failures = []
    rows = {}
    try:
        for level in (arguments.partition, arguments.top):
            path = chosen.get(level) or last_netlist(arguments.build, level)
            if not os.path.isfile(path):
                raise Unreadable(f"no netlist {path}")
            counts = count(path, {arguments.partition} if level == arguments.top else set())
            cells, slvt = share(counts)
            if cells == 0:
                raise Unreadable(f"{path}: no standard cell")
            rows[level] = (path, counts, cells, slvt)
    except (Unreadable, OSError) as error:
        print(f"FAIL vt share: {error}")
        return 1

    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  netlist")
    for level, (path, counts, cells, slvt) in rows.items():
        print(f"{level:<12} {cells:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} "
              f"{100 * slvt:>7.2f}  {path}")
        if slvt > SLVT_LIMIT:
            failures.append(f"{level} {100 * slvt:.2f}%")

    # The design holds the top's own cells and every partition instance.
    partition = rows[arguments.partition]
    top = rows[arguments.top]
    instances = top[1][arguments.partition]
    if instances == 0:
        print(f"FAIL vt share: {arguments.top} holds no {arguments.partition} instance")
        return 1
    design = {flavour: top[1][flavour] + instances * partition[1][flavour] for flavour in FLAVOURS.values()}
    cells, slvt = share(design)
    print(f"{'design':<12} {cells:>8} {design['RVT']:>8} {design['LVT']:>8} {design['SLVT']:>8} "
          f"{100 * slvt:>7.2f}  {arguments.top} with {instances} x {arguments.partition}")
    if slvt > SLVT_LIMIT:
        failures.append(f"design {100 * slvt:.2f}%")

    if failures:
        print(f"FAIL vt share: SLVT above {100 * SLVT_LIMIT:.0f}% of cells in {', '.join(failures)}")
        return 1
    print(f"PASS vt share: SLVT {100 * slvt:.2f}% of {cells} cells over the design, "
          f"{100 * partition[3]:.2f}% in {arguments.partition}, {100 * top[3]:.2f}% in {arguments.top}, "
          f"limit {100 * SLVT_LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL vt share: the check stopped: {error}")
        sys.exit(1)
