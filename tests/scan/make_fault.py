#!/usr/bin/env python3
# =============================================================================
# make_fault.py : bad copies of a chain description, DEF or netlist
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import read_chains  # noqa: E402

# Faults sit well inside a chain, away from its lockup latches.
POSITION = 100


def chain_flops(description, number):
    flops = [e["name"] for e in description["chains"][number]["elements"] if e["kind"] == "flop"]
    if len(flops) < POSITION + 2:
        sys.exit(f"make_fault: chain {number} is too short")
    return flops


def verilog_name(name):
    name = re.sub(r"\\(.)", r"\1", name)
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# Two neighbouring flops change places in the description.
def swap(arguments):
    description = read_chains(arguments.chains)
    flops = chain_flops(description, arguments.chain)
    first, second = flops[POSITION], flops[POSITION + 1]
    lines = open(arguments.chains).read().split("\n")
    tag = f"flop  {arguments.chain:<3d} "
    index_first = lines.index(next(l for l in lines if l.startswith(tag + first + " ")))
    index_second = lines.index(next(l for l in lines if l.startswith(tag + second + " ")))
    lines[index_first], lines[index_second] = lines[index_second], lines[index_first]
    open(arguments.out, "w").write("\n".join(lines))
    print(f"fault: {first} and {second} swapped in chain {arguments.chain} of the description")


# One flop's SI leaves its net in the DEF, which cuts the chain.
def cut(arguments):
    description = read_chains(arguments.chains)
    victim = chain_flops(description, arguments.chain)[POSITION]
    escaped = re.escape(victim)
    text = open(arguments.def_file).read()
    text, count = re.subn(r"\( " + escaped + r" SI \) ", "", text)
    if count != 1:
        sys.exit(f"make_fault: {count} SI pins of {victim} in the DEF")
    open(arguments.out, "w").write(text)
    print(f"fault: chain {arguments.chain} cut at {victim}/SI")


# The flop after the victim takes the victim's SI net, so the chain is one
# flop shorter and of the other parity.
def bypass(arguments):
    description = read_chains(arguments.chains)
    flops = chain_flops(description, arguments.chain)
    victim, successor = verilog_name(flops[POSITION]), verilog_name(flops[POSITION + 1])
    text = open(arguments.netlist).read()

    def instance(name):
        match = re.search(r"\n\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if match is None:
            sys.exit(f"make_fault: no instance {name}")
        return match

    source = re.search(r"\.SI\(([^)]*)\)", instance(victim).group(1)).group(1)
    target = instance(successor)
    body = re.sub(r"\.SI\(([^)]*)\)", f".SI({source})", target.group(1))
    text = text[:target.start(1)] + body + text[target.end(1):]
    open(arguments.out, "w").write(text)
    print(f"fault: {flops[POSITION]} bypassed in chain {arguments.chain} of the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap", "cut", "bypass"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"swap": swap, "cut": cut, "bypass": bypass}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
