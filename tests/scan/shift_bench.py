#!/usr/bin/env python3
# =============================================================================
# shift_bench.py : scan shift testbench from a chain description
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import read_chains  # noqa: E402

# Bits shifted beyond the longest chain. Each is compared at its exact offset,
# so a chain one cycle longer or shorter fails with near certainty.
EXTRA_CYCLES = 128

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit models only its RVT cells, so run-time copies are made for each
# flavour. Register and latch outputs get one tick of delay, because the
# clock buffers have none and a zero-delay shift register races.
def write_cell_models(source_dir, target_dir):
    os.makedirs(target_dir, exist_ok=True)
    paths = []
    for flavour in FLAVOURS:
        for name in CELL_FILES:
            with open(os.path.join(source_dir, name)) as handle:
                text = handle.read()
            text = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavour, text, flags=re.M)
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
            path = os.path.join(target_dir, f"{flavour}_{name}")
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return paths


# -----------------------------------------------------------------------------
# Ports of the level
# -----------------------------------------------------------------------------

def read_ports(netlist, module):
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"\s*module\s+" + re.escape(module) + r"\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = 1 if match.group(2) is None else int(match.group(3)) - int(match.group(4)) + 1
                ports[match.group(5)] = (match.group(1), width)
    if not ports:
        sys.exit(f"shift_bench: no ports of module {module} in {netlist}")
    return ports


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_bench(path, level, ports, chains, shift_clock):
    numbers = sorted(chains)
    width = ports["scan_in"][1]
    cycles = max(chains[n]["length"] for n in numbers) + EXTRA_CYCLES
    lengths = ", ".join(str(chains[n]["length"]) for n in numbers)
    parities = ", ".join(str(chains[n]["parity"]) for n in numbers)
    indexes = ", ".join(str(n) for n in numbers)

    held = []
    for name, (direction, size) in sorted(ports.items()):
        if name in ("scan_in", "scan_out", "scan_en", "test_mode", shift_clock):
            continue
        if direction == "input":
            held.append(f"  logic [{size - 1}:0] {name} = '0;")
        else:
            held.append(f"  wire  [{size - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))

    text = f"""// =============================================================================
// {os.path.basename(path)} : scan shift through every chain of {level}
// =============================================================================

`timescale 1ns/10ps

module tb;

  localparam int CHAINS = {len(numbers)};
  localparam int CYCLES = {cycles};
  localparam int INDEX  [CHAINS] = '{{{indexes}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

  logic             {shift_clock} = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [{width - 1}:0]    scan_in = '0;
  wire  [{width - 1}:0]    scan_out;
{chr(10).join(held)}

  {level} dut (
{connections}
  );

  bit stream [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  // A bit driven ahead of edge t + 1 leaves after edge t + LENGTH, inverted
  // when the chain holds an odd number of inversions.
  initial begin
    int failed;
    void'($urandom(32'h5ca9));
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stream[c][t] = $urandom() & 1;
        scan_in[INDEX[c]] = stream[c][t];
      end
      #2.5 {shift_clock} = 1'b1;
      #2.5 {shift_clock} = 1'b0;
      #2.0;
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = t + 1 - LENGTH[c];
        if (source >= 0) begin
          checked[c]++;
          if (scan_out[INDEX[c]] !== (stream[c][source] ^ PARITY[c])) begin
            if (errors[c] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", INDEX[c], t,
                       scan_out[INDEX[c]], stream[c][source] ^ PARITY[c]);
            errors[c]++;
          end
        end
      end
      #3.0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] < {EXTRA_CYCLES}) begin
        failed++;
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong", INDEX[c], LENGTH[c],
                 errors[c], checked[c]);
      end else begin
        $display("chain %0d: pass, length %0d, parity %0d, %0d bits", INDEX[c], LENGTH[c],
                 PARITY[c], checked[c]);
      end
    end
    $display("scan shift {level}: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("scan shift {level}: %0d chains failed", failed);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--netlist", required=True, action="append", help="level netlist first, then its partitions")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the bench and the file list")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    description = read_chains(arguments.chains)
    ports = read_ports(arguments.netlist[0], arguments.level)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            sys.exit(f"shift_bench: {arguments.level} has no port {name}")

    # The tester clock enters on scan_clk where the level has one, and on the
    # root of its chains otherwise.
    if "scan_clk" in ports:
        shift_clock = "scan_clk"
    else:
        roots = [name for name, driver in description["clocks"].items() if driver[0] == "port"]
        if len(roots) != 1:
            sys.exit(f"shift_bench: cannot tell the shift clock of {arguments.level}")
        shift_clock = roots[0]

    bench = os.path.join(arguments.out, "tb.sv")
    write_bench(bench, arguments.level, ports, description["chains"], shift_clock)
    cells = write_cell_models(arguments.cells, os.path.join(os.path.dirname(arguments.out.rstrip("/")), "cells"))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in cells + arguments.model + arguments.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")


if __name__ == "__main__":
    main()
