#!/usr/bin/env python3
# =============================================================================
# cell_models.py : kit cell models for every threshold flavour
# =============================================================================

import argparse
import os
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b[^\n]*\n", re.M | re.S)
MODULE    = re.compile(r"^(module\s+\w+)_ASAP7_75t_R\b", re.M)

# Register and latch outputs get 10 ps, because the netlists carry no clock
# buffers and a flop that changes in the time step of the edge would race
# the flops it feeds.
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="model file to write")
    arguments = parser.parse_args()

    # The kit models its RVT cells only. The LVT and SLVT cells have the same
    # function, so each module is repeated under their names. Every file
    # repeats the same UDPs, which are kept once.
    primitives = {}
    modules = []
    for name in CELL_FILES:
        path = os.path.join(arguments.cells, name)
        if not os.path.isfile(path):
            sys.exit(f"cell_models: no cell model file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        text = REGISTER_OUTPUT.sub(r"\1buf #0.01 (\2, \3);", text)
        modules.append(text)

    if len(MODULE.findall("\n".join(modules))) < 100:
        sys.exit("cell_models: fewer than 100 cell modules found, the kit layout has changed")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text)
        for flavour in FLAVOURS:
            for text in modules:
                handle.write(MODULE.sub(r"\1_ASAP7_75t_" + flavour, text))
                handle.write("\n")


if __name__ == "__main__":
    main()
