#!/usr/bin/env python3
# =============================================================================
# make_mutant.py : RTL copy with one surviving mutant applied
# =============================================================================

import argparse
import json
import os
import sys

# -----------------------------------------------------------------------------
# Survivors of the mutants check
# -----------------------------------------------------------------------------

# Each edit writes the mutant as plain RTL, so that the copy behaves as the
# sign-off's mutated netlist does for that one mutant.
MUTANTS = {
    "map_engine-6": {
        "level": "map_engine",
        "top": "map_engine",
        "file": "rtl/map_engine/shift_fifo.sv",
        "old": "entry[i] <= (i + 1 < DEPTH) ? entry[(i+1) % DEPTH] : entry[i];",
        "new": "entry[i] <= (i + 1 < DEPTH) ? entry[(i+1) % DEPTH] : (entry[i] | (WIDTH'(1) << 28));",
    },
    "map_engine-18": {
        "level": "map_engine",
        "top": "read_ctx",
        "file": "rtl/map_engine/read_ctx.sv",
        "old": "      end\n    end\n  end\n\n  // Decision word\n",
        "new": "      end\n    end\n"
               "    if (state != S_JUDGE)\n"
               "      present[5] <= ~((state == S_MATCH && step == 3'd5) ? (step_equal != 8'b0) : present[5]);\n"
               "  end\n\n  // Decision word\n",
    },
    "map_engine-30": {
        "level": "map_engine",
        "top": "map_engine",
        "file": "rtl/map_engine/read_ctx.sv",
        "old": "        S_CLEAR: begin\n          wait_count <= 4'd3;\n",
        "new": "        S_CLEAR: begin\n",
    },
    "rsm_top-2": {
        "level": "rsm_top",
        "top": "top8_tracker",
        "file": "rtl/map_engine/top8_tracker.sv",
        "old": "        next_valid[i] = work_valid[(i+7) % 8];",
        "new": "        next_valid[i] = (i == 4) ? 1'b1 : work_valid[(i+7) % 8];",
    },
    "rsm_top-15": {
        "level": "rsm_top",
        "top": "seed_hasher",
        "file": "rtl/rsm_top/seed_hasher.sv",
        "old": "        entry_off[j] = OFFSET_MAX - 11'(j) + 11'(s5_run);",
        "new": "        entry_off[j] = (j == 3) ? ((OFFSET_MAX - 11'(j) + 11'(s5_run)) & ~11'd2)\n"
               "                                : OFFSET_MAX - 11'(j) + 11'(s5_run);",
    },
}

def edit(root, out_dir, change):
    text = open(os.path.join(root, change["file"])).read()
    if text.count(change["old"]) != 1:
        sys.exit(f"make_mutant: the text to change is not found once in {change['file']}")
    with open(os.path.join(out_dir, change["file"]), "w") as handle:
        handle.write(text.replace(change["old"], change["new"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out-dir")
    parser.add_argument("--root", default=".")
    parser.add_argument("--original", action="store_true", help="copy the RTL unchanged")
    parser.add_argument("--top", action="store_true", help="print the module that the proof compares")
    arguments = parser.parse_args()

    mutant = MUTANTS[arguments.mutant]
    if arguments.top:
        print(mutant["top"])
        return
    if not arguments.out_dir:
        sys.exit("make_mutant: --out-dir is needed")
    design = json.load(open(os.path.join(arguments.root, "designs", f"{mutant['level']}.json")))

    # Sources of the level
    for name in design["files"]:
        os.makedirs(os.path.join(arguments.out_dir, os.path.dirname(name)), exist_ok=True)
        with open(os.path.join(arguments.root, name)) as source:
            with open(os.path.join(arguments.out_dir, name), "w") as target:
                target.write(source.read())

    if not arguments.original:
        edit(arguments.root, arguments.out_dir, mutant)

    print(" ".join(os.path.join(arguments.out_dir, name) for name in design["files"]))


if __name__ == "__main__":
    main()
