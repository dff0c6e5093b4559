#!/usr/bin/env python3
# =============================================================================
# prove.py : induction proofs of the surviving mutants
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# Each checker binds into the original RTL, keeps the mutated logic beside
# it and asserts that the two agree wherever the design reads that logic.
# Proved for every reachable state, the mutant's run is then the original's.
# The top's mutant 15 stays out of the Makefile's proofs. On the read table
# before commit 5f4efaa it was refuted: an event that found two open slots
# of its channel took the OR of their indices, which could name a slot that
# was opened just then over a stale count of 2,047. On the changed read
# table the induction ends undecided at its time-out (10,000 s tried).
PROOFS = {
    "map_engine-6":  {"top": "map_engine",   "checker": "beat_bit_check.sv"},
    "map_engine-18": {"top": "read_ctx",     "checker": "present_check.sv"},
    "map_engine-30": {"top": "map_engine",   "checker": "clear_wait_check.sv", "fault_solver": "-s"},
    "rsm_top-2":     {"top": "top8_tracker", "checker": "tracker_place_check.sv"},
    "rsm_top-15":    {"top": "seed_front",   "checker": "entry_off_check.sv", "sources": "top"},
}

# Bad inputs: each changes the checker's mutant, or the RTL, so that the two
# part at an output. The partition's copies also end the full clear after
# one row, because the search does not reach past the 256 cycles of the
# real one.
SHORT_CLEAR = {
    "file": "rtl/map_engine/hist_bank.sv",
    "old": "clear_end    <= 8'd255;",
    "new": "clear_end    <= 8'd0;",
}

FAULTS = {
    "map_engine-6": [
        SHORT_CLEAR,
        {
            "file": "tests/mutants/beat_bit_check.sv",
            "old": "(i + 1 < DEPTH) ? mutant_bit[(i+1) % DEPTH] : 1'b1",
            "new": "(i + 1 < DEPTH) ? ((i == 0) ? 1'b1 : mutant_bit[(i+1) % DEPTH]) : 1'b1",
        },
    ],
    "map_engine-18": [
        {
            "file": "tests/mutants/present_check.sv",
            "old": "~((state == S_MATCH && step == 3'd5) ? (step_equal != 8'b0) : mutant_present5)",
            "new": "((state == S_MATCH && step == 3'd5) ? (step_equal != 8'b0) : ~mutant_present5)",
        },
    ],
    "map_engine-30": [
        SHORT_CLEAR,
        {
            "file": "rtl/map_engine/hist_bank.sv",
            "old": "clear_end    <= {clear_slot, 4'hF};",
            "new": "clear_end    <= {clear_slot, 4'h7};",
        },
    ],
    "rsm_top-2": [
        {
            "file": "tests/mutants/tracker_place_check.sv",
            "old": "(!accept || above[4] || !through[4]) ? work_valid[4] : 1'b1",
            "new": "accept ? 1'b1 : work_valid[4]",
        },
    ],
    "rsm_top-15": [
        {
            "file": "tests/mutants/entry_off_check.sv",
            "old": "(s5_offset != OFFSET_MAX || s5_run >= 3'd3)",
            "new": "(s5_run >= 3'd3)",
        },
    ],
}

MACROS      = ["fakeram_256x64", "fakeram7_128x64"]
FAULT_DEPTH = 60
HELPERS     = ["tests/mutants/macros.sv", "tests/mutants/reset_start.sv"]

# The top's seed path is proved on the read table and the hasher alone, with
# the partitions' free of a slot left as a free input.
SOURCES = {
    "partition": json.load(open(os.path.join(ROOT, "designs", "map_engine.json")))["files"],
    "top":       ["rtl/rsm_top/read_table.sv", "rtl/rsm_top/seed_hasher.sv", "tests/mutants/seed_front.sv"],
}


def job(proof, files, timeout, fault):
    names = " ".join(os.path.basename(path) for path in files)
    cuts = " ".join(f"t:{macro}" for macro in MACROS)
    # A bad copy is searched for a failing run of bounded length instead,
    # because the induction did not reach the partition's failing runs
    # within its time-out. The frame that holds the failing run is the slow
    # one, and the solver that finds it fastest differs: for the bad copy of
    # the partition's mutant 30, ABC's default solver took 600 to 830 s of
    # the 900 s allowed and its Satoko solver (-s) 3 s, while Satoko took
    # over 700 s on the bad copy of mutant 18, which the default solver
    # refutes in 350 to 480 s.
    mode = ["mode bmc", f"depth {FAULT_DEPTH}"] if fault else ["mode prove"]
    engine = f"abc bmc3 {proof.get('fault_solver', '')}".strip() if fault else "abc pdr"
    return "\n".join([
        "[options]",
        *mode,
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_slang {names} --top {proof['top']}",
        f"cutpoint {cuts}",
        f"prep -top {proof['top']}",
        "",
        "[files]",
        *files,
        "",
    ])


def run(name, out_dir, fault, timeout):
    proof = PROOFS[name]
    folder = os.path.join(out_dir, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    sources = SOURCES[proof.get("sources", "partition")]
    files = [os.path.join(ROOT, path) for path in HELPERS + sources + [f"tests/mutants/{proof['checker']}"]]

    # Bad copy
    if fault:
        texts = {}
        for change in FAULTS[name]:
            source = os.path.join(ROOT, change["file"])
            text = texts.get(source, open(source).read())
            if text.count(change["old"]) < 1:
                return f"FAIL mutant proof {name}: the fault's text is not found in {change['file']}"
            texts[source] = text.replace(change["old"], change["new"])
        for source, text in texts.items():
            copy = os.path.join(folder, os.path.basename(source))
            with open(copy, "w") as handle:
                handle.write(text)
            files = [copy if path == source else path for path in files]

    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(job(proof, files, timeout, fault))

    start = time.time()
    with open(os.path.join(folder, "proof.log"), "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    text = open(os.path.join(folder, "proof.log")).read()
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    status = done.group(1) if done else "no verdict"
    where = os.path.join(folder, "proof.log")

    # The search's own verdict counts for a bad copy, because writing the
    # failing run's trace from the bounded search's witness can stop on an
    # error after the failure is found.
    engine = re.search(r"summary: engine_0 \(.*\) returned (\w+)", text)
    if fault and engine and engine.group(1) == "FAIL":
        status = "FAIL"

    if fault:
        if status == "FAIL":
            changed = ", ".join(sorted({change["file"] for change in FAULTS[name]}))
            return f"PASS mutant proof fault {name}: the bad copy of {changed} was refuted in {seconds:.0f} s"
        return f"FAIL mutant proof fault {name}: the bad copy ended {status}, not FAIL, see {where}"
    if status == "PASS":
        return f"PASS mutant proof {name}: {proof['checker']} holds on {proof['top']} in {seconds:.0f} s"
    return f"FAIL mutant proof {name}: {status}, see {where}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+", choices=sorted(PROOFS))
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--fault", action="store_true", help="run each proof on its bad copy, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    arguments = parser.parse_args()

    out_dir = os.path.abspath(arguments.out_dir)
    failed = 0
    for name in arguments.names:
        line = run(name, out_dir, arguments.fault, arguments.timeout)
        print(line, flush=True)
        failed += line.startswith("FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
