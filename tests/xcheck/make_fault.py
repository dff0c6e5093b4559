#!/usr/bin/env python3
# =============================================================================
# make_fault.py : netlist copy with one register's reset removed
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
END      = re.compile(r"^\s*\);\s*$")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REPEATER    = re.compile(r"^(BUF|HB|INV)")
INVERTER    = re.compile(r"^INV")

# Gates walked back from the register's D pin. The reset enters the
# next-state logic within a few gates of the flop.
CONE_DEPTH = 6


class Netlist:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.cells = {}
        self.pins = {}
        self.pin_lines = {}
        self.starts = {}
        self.driver = {}
        self.loads = {}
        current = None
        for number, line in enumerate(self.lines):
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = match.group(2)
                    self.cells[current] = match.group(1)
                    self.pins[current] = {}
                    self.pin_lines[current] = {}
                    self.starts[current] = number
                continue
            if END.match(line):
                current = None
                continue
            match = PIN.match(line)
            if match is None:
                sys.exit(f"make_fault: cannot read line {number + 1}: {line.strip()}")
            pin, net = match.group(1), match.group(2).strip()
            self.pins[current][pin] = net
            self.pin_lines[current][pin] = number
            if pin in OUTPUT_PINS:
                self.driver[net] = (current, pin)
            else:
                self.loads.setdefault(net, []).append((current, pin))
        if not self.cells:
            sys.exit(f"make_fault: no cell instance in {path}")

    def output_net(self, inst):
        for pin, net in self.pins[inst].items():
            if pin in OUTPUT_PINS:
                return net
        return None


def find_register(netlist, port):
    # The port's register, seen through the repeaters between it and the port.
    net = port
    for _ in range(4):
        if net not in netlist.driver:
            sys.exit(f"make_fault: nothing drives {net}")
        inst, _pin = netlist.driver[net]
        if not REPEATER.match(netlist.cells[inst]):
            if "D" not in netlist.pins[inst] or "CLK" not in netlist.pins[inst]:
                sys.exit(f"make_fault: {port} comes from {netlist.cells[inst]} {inst}, not a register")
            return inst
        net = netlist.pins[inst]["A"]
    sys.exit(f"make_fault: no register within four repeaters of {port}")


def reset_tree(netlist, pattern):
    # Nets of the reset after the synchronizer with their sense: 0 where the
    # net is 1 in reset, 1 where it is 0 in reset.
    roots = [inst for inst in netlist.cells if re.search(pattern, inst)]
    if len(roots) != 1:
        sys.exit(f"make_fault: {len(roots)} instances match the reset synchronizer pattern {pattern}")
    root = roots[0]
    if "QN" not in netlist.pins[root]:
        sys.exit(f"make_fault: reset synchronizer {root} has no QN")
    sense = {netlist.pins[root]["QN"]: 0}
    queue = [netlist.pins[root]["QN"]]
    while queue:
        net = queue.pop()
        for inst, _pin in netlist.loads.get(net, []):
            if not REPEATER.match(netlist.cells[inst]):
                continue
            out = netlist.output_net(inst)
            if out is None or out in sense:
                continue
            sense[out] = sense[net] ^ (1 if INVERTER.match(netlist.cells[inst]) else 0)
            queue.append(out)
    return sense


# Copy of a register's next-state gates with the reset tied inactive
class Cone:
    def __init__(self, netlist, sense):
        self.netlist = netlist
        self.sense = sense
        self.copies = {}
        self.gates = []
        self.ties = []

    def follow(self, net, depth):
        if net in self.sense:
            return "1'b1" if self.sense[net] else "1'b0"
        if net in self.copies:
            return self.copies[net]
        if depth == CONE_DEPTH or net not in self.netlist.driver:
            return net
        gate, output = self.netlist.driver[net]
        pins = self.netlist.pins[gate]
        if "CLK" in pins:
            return net
        changed = {}
        for pin, source in pins.items():
            if pin in OUTPUT_PINS:
                continue
            copy = self.follow(source, depth + 1)
            if copy != source:
                changed[pin] = copy
                if copy.startswith("1'b"):
                    self.ties.append((gate, pin, copy))
        if not changed:
            self.copies[net] = net
            return net

        # Shared gates are copied, so that other registers keep their reset.
        index = len(self.gates)
        name = f"no_reset_gate_{index}"
        copy_net = f"no_reset_net_{index}"
        connections = []
        for pin, source in pins.items():
            if pin == output:
                connections.append((pin, copy_net))
            elif pin in OUTPUT_PINS:
                connections.append((pin, ""))
            else:
                connections.append((pin, changed.get(pin, source)))
        self.gates.append((self.netlist.cells[gate], name, connections, copy_net))
        self.copies[net] = copy_net
        return copy_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="control output whose register loses its reset")
    parser.add_argument("--reset", required=True, help="pattern of the last reset synchronizer stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    register = find_register(netlist, arguments.port)
    sense = reset_tree(netlist, arguments.reset)

    cone = Cone(netlist, sense)
    data = netlist.pins[register]["D"]
    copy = cone.follow(data, 0)
    if copy == data or not cone.ties:
        sys.exit(f"make_fault: the reset does not reach {register} within {CONE_DEPTH} gates")

    for gate, pin, level in cone.ties:
        print(f"make_fault: {netlist.cells[gate]} {gate} pin {pin} tied to {level} in the copy")
    print(f"make_fault: {arguments.port} register {register} takes its next state from "
          f"{len(cone.gates)} copied gates without reset")

    number = netlist.pin_lines[register]["D"]
    netlist.lines[number] = re.sub(r"\(.*\)", f"({copy})", netlist.lines[number], count=1)

    first_cell = min(netlist.starts.values())
    declarations = [f"  wire {net};" for _cell, _name, _pins, net in cone.gates]
    blocks = []
    for cell, name, connections, _net in cone.gates:
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in connections)
        blocks.append(f"  {cell} {name} (\n{pins}\n  );")
    end = max(i for i, line in enumerate(netlist.lines) if line.strip() == "endmodule")
    lines = (netlist.lines[:first_cell] + declarations + netlist.lines[first_cell:end] +
             blocks + netlist.lines[end:])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
