#!/usr/bin/env python3
# =============================================================================
# make_fault.py : macro model copy with one stuck bit
# =============================================================================

import argparse
import re
import sys

# The copy keeps the module name, so it replaces the model for every
# instance, and only the instance whose path holds every given part gets
# the fault. The bit reads 1 in that row whatever is written.
FAULT = """
  // ===========================================================================
  // Stuck bit
  // ===========================================================================

  localparam int STUCK_ROW = {row};
  localparam int STUCK_BIT = {bit};

  bit stuck_here;

  function automatic bit path_holds(input string path, input string part);
    for (int at = 0; at + part.len() <= path.len(); at++) begin
      if (path.substr(at, at + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    stuck_here = {test};
    if (stuck_here) $display("{name}: row %0d bit %0d stuck at 1 in %s", STUCK_ROW, STUCK_BIT, path);
  end
"""

WRITE = re.compile(r"^(\s*)mem\[addr_in\] <= wd_in;\s*$", re.M)
STORAGE = re.compile(r"^\s*logic \[(\d+):0\] mem \[0:(\d+)\];\s*$", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="behavioural macro model")
    parser.add_argument("--part", required=True, action="append", help="text in the faulty instance's path")
    parser.add_argument("--row", required=True, type=int)
    parser.add_argument("--bit", required=True, type=int)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.model) as handle:
        text = handle.read()

    module = MODULE.search(text)
    storage = list(STORAGE.finditer(text))
    writes = list(WRITE.finditer(text))
    if module is None or len(storage) != 1 or len(writes) != 1:
        sys.exit(f"make_fault: {arguments.model} has not one module, one memory array and one write")
    width = int(storage[0].group(1)) + 1
    rows = int(storage[0].group(2)) + 1
    if not 0 <= arguments.row < rows or not 0 <= arguments.bit < width:
        sys.exit(f"make_fault: row {arguments.row} bit {arguments.bit} lies outside {rows} x {width}")

    test = " && ".join(f'path_holds(path, "{part}")' for part in arguments.part)
    fault = FAULT.format(row=arguments.row, bit=arguments.bit, test=test, name=module.group(1))
    indent = writes[0].group(1)
    write = (f"{indent}mem[addr_in] <= (stuck_here && addr_in == STUCK_ROW) ?\n"
             f"{indent}                (wd_in | ({width}'d1 << STUCK_BIT)) : wd_in;")

    text = text[:writes[0].start()] + write + text[writes[0].end():]
    text = text[:storage[0].end()] + "\n" + fault + text[storage[0].end():]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"make_fault: {module.group(1)} row {arguments.row} bit {arguments.bit} stuck at 1 where the path "
          f"holds {' and '.join(arguments.part)}, in {arguments.out}")


if __name__ == "__main__":
    main()
