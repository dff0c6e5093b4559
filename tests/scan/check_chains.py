#!/usr/bin/env python3
# =============================================================================
# check_chains.py : placed scan chains against their description
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import DescriptionError, read_chains  # noqa: E402

# Chain lengths inside one group may differ by this share of the longest.
LENGTH_SPREAD = 0.02

# A chain-end flop counts as beside the partition's scan_out pin within this
# distance.
END_FLOP_DISTANCE_UM = 20.0

# No net of the scan_en tree may drive more pins than this.
SCAN_ENABLE_FANOUT = 64

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# Partition abstract
# -----------------------------------------------------------------------------

# Outline and pin centres of a partition's LEF, in um from its origin
def read_block_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)$", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO or SIZE line")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return macro.group(1), {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


# Pin centre in the die, for the orientations that a partition may take
def block_pin_place(origin, orient, block, pin):
    x, y = block["pins"][pin]
    width, height = block["width"], block["height"]
    local = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y)}
    if orient not in local:
        raise ValueError(f"partition orientation {orient} is not handled")
    return origin[0] + local[orient][0], origin[1] + local[orient][1]


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.masters = {}
        self.places = {}
        self.orients = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.dbu = None
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if match is None:
            raise ValueError(f"{path}: no UNITS line")
        self.dbu = int(match.group(1))
        self._components(self._section(text, "COMPONENTS", path))
        self._pins(self._section(text, "PINS", path))
        self._nets(self._section(text, "NETS", path))

    @staticmethod
    def _section(text, name, path):
        match = re.search(r"^" + name + r" \d+ ;\n(.*?)^END " + name + r"\s*$", text, re.M | re.S)
        if match is None:
            raise ValueError(f"{path}: no {name} section")
        return match.group(1)

    def _components(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"cannot read component '{statement.strip()[:80]}'")
            name = plain(words[1])
            self.masters[name] = words[2]
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                self.places[name] = (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu)
                self.orients[name] = match.group(3)

    def _pins(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            name = plain(words[1])
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.ports[name] = None if match is None else (int(match.group(1)) / self.dbu, int(match.group(2)) / self.dbu)

    def _nets(self, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise ValueError(f"cannot read net '{statement.strip()[:80]}'")
            name = plain(words[1])
            head = statement.split("+", 1)[0]
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = pins
            for pin in pins:
                self.pin_net[pin] = name

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def port_net(self, port):
        return self.pin_net.get(("PIN", port))

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                return (inst, pin)
            if pin in OUTPUT_PINS:
                return (inst, pin)
        return None

    def is_buffer(self, inst):
        return re.match(r"(BUF|HB|CKBUF)", self.masters.get(inst, "")) is not None

    def is_inverter(self, inst):
        return re.match(r"(INV|CKINV)", self.masters.get(inst, "")) is not None

    # Pins reached from a net through buffers and inverters, with the number
    # of inversions on the way.
    def reach(self, net):
        found = {}
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst != "PIN" and pin in OUTPUT_PINS:
                    continue
                if inst != "PIN" and pin == "A" and (self.is_buffer(inst) or self.is_inverter(inst)):
                    output = self.net_of(inst, "Y")
                    if output is not None:
                        pending.append((output, inversions + self.is_inverter(inst)))
                    continue
                found[(inst, pin)] = inversions
        return found

    # Root of a clock net through buffers, inverters and clock gates.
    def clock_root(self, net):
        inverted = 0
        for _ in range(200):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return net, inverted
            inst, pin = driver
            master = self.masters[inst]
            if re.match(r"(BUF|HB|CKBUF)", master):
                upstream = self.net_of(inst, "A")
            elif re.match(r"(INV|CKINV)", master):
                upstream = self.net_of(inst, "A")
                inverted ^= 1
            elif re.match(r"ICG", master):
                upstream = self.net_of(inst, "CLK")
            else:
                return net, inverted
            if upstream is None:
                return net, inverted
            net = upstream
        raise ValueError(f"clock net {net} loops")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, description, partitions, excluded, blocks):
        self.layout = layout
        self.description = description
        self.partitions = partitions
        self.excluded = excluded
        self.blocks = blocks
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition

    def element_pins(self, element):
        if element["kind"] == "flop":
            return "SI", "QN"
        if element["kind"] == "latch":
            return "D", "Q"
        return f"scan_in[{element['chain']}]", f"scan_out[{element['chain']}]"

    def element_clock(self, element):
        net = self.layout.net_of(element["name"], "CLK")
        if net is None:
            return None, None
        root, inverted = self.layout.clock_root(net)
        master = self.layout.masters[element["name"]]
        if element["kind"] == "flop":
            falling = master.startswith("SDFL") != bool(inverted)
            return root, "fall" if falling else "rise"
        low = master.startswith("DLL") != bool(inverted)
        return root, "low" if low else "high"

    def counts(self, own, through):
        chains = self.description["chains"].values()
        own_chains = [c for c in chains if not any(e["kind"] == "block" for e in c["elements"])]
        through_chains = [c for c in chains if any(e["kind"] == "block" for e in c["elements"])]
        self.expect(len(own_chains) == own, f"{len(own_chains)} chains of own flops, expected {own}")
        self.expect(len(through_chains) == through, f"{len(through_chains)} chains through partitions, expected {through}")
        for chain in chains:
            number = chain["number"]
            self.expect(chain["scan_in"] == f"scan_in[{number}]" and chain["scan_out"] == f"scan_out[{number}]",
                        f"chain {number}: ports {chain['scan_in']} {chain['scan_out']}")
        return own_chains, through_chains

    def lengths(self, group, name):
        if not group:
            return
        lengths = [c["length"] for c in group]
        longest = max(lengths)
        spread = (longest - min(lengths)) / longest
        self.expect(spread <= LENGTH_SPREAD,
                    f"{name}: lengths {min(lengths)} to {longest} differ by {100 * spread:.2f}%")
        print(f"  {name}: {len(group)} chains, lengths {min(lengths)} to {longest} ({100 * spread:.2f}%)")

    # The recorded length and parity follow from the elements.
    def arithmetic(self, chain):
        length = 0
        parity = 0
        previous_edge = "rise"
        for element in chain["elements"]:
            if element["kind"] == "flop":
                length += 1 + (previous_edge == "rise" and element["edge"] == "fall")
                previous_edge = element["edge"]
                parity ^= 1
            elif element["kind"] == "block":
                length += element["length"]
                parity ^= element["parity"]
        number = chain["number"]
        self.expect(length == chain["length"], f"chain {number}: length {chain['length']} recorded, {length} listed")
        self.expect(parity == chain["parity"], f"chain {number}: parity {chain['parity']} recorded, {parity} listed")

    def partition_chain(self, chain, element):
        inner = self.partitions.get(element["master"])
        number = chain["number"]
        if not self.expect(inner is not None, f"chain {number}: no description of {element['master']}"):
            return
        inner_chain = inner["chains"].get(element["chain"])
        if not self.expect(inner_chain is not None, f"chain {number}: {element['master']} has no chain {element['chain']}"):
            return
        self.expect(inner_chain["length"] == element["length"] and inner_chain["parity"] == element["parity"],
                    f"chain {number}: {element['name']} chain {element['chain']} is listed as "
                    f"{element['length']}/{element['parity']}, described as {inner_chain['length']}/{inner_chain['parity']}")

    # Port to port, each element's input must be reached from the output of
    # the one before, through buffers and inverters only.
    def path(self, chain):
        number = chain["number"]
        net = self.layout.port_net(chain["scan_in"])
        if not self.expect(net is not None, f"chain {number}: {chain['scan_in']} has no net"):
            return
        inversions = 0
        where = chain["scan_in"]
        for element in chain["elements"]:
            name = element["name"]
            if not self.expect(name in self.layout.masters, f"chain {number}: {name} is not in the layout"):
                return
            input_pin, output_pin = self.element_pins(element)
            reached = self.layout.reach(net)
            if not self.expect((name, input_pin) in reached,
                               f"chain {number}: {name}/{input_pin} is not reached from {where}"):
                return
            inversions += reached[(name, input_pin)]
            net = self.layout.net_of(name, output_pin)
            where = f"{name}/{output_pin}"
            if not self.expect(net is not None, f"chain {number}: {where} drives nothing"):
                return
        reached = self.layout.reach(net)
        if not self.expect(("PIN", chain["scan_out"]) in reached,
                           f"chain {number}: {chain['scan_out']} is not reached from {where}"):
            return
        inversions += reached[("PIN", chain["scan_out"])]
        listed = 0
        for element in chain["elements"]:
            listed ^= 1 if element["kind"] == "flop" else element.get("parity", 0)
        self.expect((listed + inversions) % 2 == chain["parity"],
                    f"chain {number}: parity {chain['parity']} recorded, the wiring gives {(listed + inversions) % 2}")

    # Kinds and clocks come from the layout. A latch must stand wherever the
    # clock or edge changes, and at a partition's chain ports.
    def lockups(self, chain, is_partition):
        number = chain["number"]
        elements = chain["elements"]
        for element in elements:
            master = self.layout.masters.get(element["name"], "")
            if element["kind"] == "flop":
                self.expect(re.match(r"SDF[HL]x", master) is not None, f"chain {number}: {element['name']} is {master}")
            elif element["kind"] == "latch":
                self.expect(re.match(r"D[LH]Lx", master) is not None, f"chain {number}: {element['name']} is {master}")
            else:
                self.expect(master == element["master"], f"chain {number}: {element['name']} is {master}")
            if element["kind"] != "block":
                root, edge = self.element_clock(element)
                self.expect(root == element["clock"] and edge == element["edge"],
                            f"chain {number}: {element['name']} is clocked {root} {edge}, listed {element['clock']} {element['edge']}")
                for pattern in self.excluded:
                    self.expect(not fnmatch.fnmatchcase(plain(element["name"]), pattern),
                                f"chain {number}: {element['name']} matches {pattern}, which scan leaves out")

        if is_partition:
            self.expect(elements[0]["kind"] == "latch", f"chain {number}: no lockup latch behind {chain['scan_in']}")
            self.expect(elements[-1]["kind"] == "latch", f"chain {number}: no lockup latch ahead of {chain['scan_out']}")

        previous = None
        latch = None
        for element in elements:
            if element["kind"] == "latch":
                latch = element
                continue
            if element["kind"] == "flop" and previous is not None and previous["kind"] == "flop":
                changes = (previous["clock"], previous["edge"]) != (element["clock"], element["edge"])
                if changes:
                    self.expect(latch is not None,
                                f"chain {number}: clock changes from {previous['name']} to {element['name']} without a latch")
                if latch is not None:
                    phase = "low" if previous["edge"] == "rise" else "high"
                    self.expect(latch["clock"] == previous["clock"] and latch["edge"] == phase,
                                f"chain {number}: {latch['name']} is not open in the half period after {previous['name']} launches")
            previous = element
            latch = None

        # The top's chain-end flops of DR-08
        if elements[0]["kind"] == "block":
            block = elements[0]
            end = elements[-1]
            self.expect(len(elements) == 2 and end["kind"] == "flop" and end["edge"] == "rise",
                        f"chain {number}: does not end in one rising-edge flop after {block['name']}")
            place = self.layout.places.get(end["name"])
            origin = self.layout.places.get(block["name"])
            abstract = self.blocks.get(block["master"])
            pin = f"scan_out[{block['chain']}]"
            if not self.expect(abstract is not None and pin in abstract["pins"],
                               f"chain {number}: no abstract of {block['master']} with pin {pin}"):
                return
            if self.expect(place is not None and origin is not None,
                           f"chain {number}: {end['name']} or {block['name']} is not placed"):
                pin_x, pin_y = block_pin_place(origin, self.layout.orients[block["name"]], abstract, pin)
                distance = abs(place[0] - pin_x) + abs(place[1] - pin_y)
                self.expect(distance <= END_FLOP_DISTANCE_UM,
                            f"chain {number}: {end['name']} is {distance:.1f} um from {block['name']}/{pin}")

    # Every scan flop of the layout is in exactly one chain.
    def coverage(self):
        listed = {}
        for chain in self.description["chains"].values():
            for element in chain["elements"]:
                if element["kind"] != "block":
                    name = plain(element["name"])
                    self.expect(name not in listed, f"{name} is in chains {listed.get(name)} and {chain['number']}")
                    listed[name] = chain["number"]
        scan_flops = {name for name, master in self.layout.masters.items() if re.match(r"SDF[HL]x", master)}
        missing = sorted(scan_flops - set(listed))
        self.expect(not missing, f"{len(missing)} scan flops are in no chain, first {missing[:3]}")
        print(f"  scan flops: {len(scan_flops)} in the layout, {sum(1 for n in listed if n in scan_flops)} in chains")

    # scan_en reaches every SE pin through a buffer tree.
    def scan_enable(self):
        net = self.layout.port_net("scan_en")
        if not self.expect(net is not None, "scan_en has no net"):
            return
        reached = self.layout.reach(net)
        scan_flops = [name for name, master in self.layout.masters.items() if re.match(r"SDF[HL]x", master)]
        missing = [name for name in scan_flops if (name, "SE") not in reached]
        self.expect(not missing, f"{len(missing)} SE pins are not on the scan_en tree, first {missing[:3]}")
        inverted = [name for name in scan_flops if reached.get((name, "SE"), 0) % 2]
        self.expect(not inverted, f"{len(inverted)} SE pins see scan_en inverted, first {inverted[:3]}")
        tree = [net]
        widest = 0
        cells = 0
        while tree:
            current = tree.pop()
            loads = [p for p in self.layout.nets[current] if p != ("PIN", "scan_en") and p[1] not in OUTPUT_PINS]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                if inst != "PIN" and pin == "A" and (self.layout.is_buffer(inst) or self.layout.is_inverter(inst)):
                    cells += 1
                    tree.append(self.layout.net_of(inst, "Y"))
        self.expect(widest <= SCAN_ENABLE_FANOUT, f"a scan_en net drives {widest} pins, more than {SCAN_ENABLE_FANOUT}")
        print(f"  scan_en: {cells} buffers and inverters, at most {widest} pins on one net, "
              f"{len(scan_flops) - len(missing)} SE pins reached")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--own", type=int, required=True, help="chains of the level's own flops")
    parser.add_argument("--through", type=int, default=0, help="chains through partitions")
    parser.add_argument("--partition", action="append", default=[], help="chain description of a partition")
    parser.add_argument("--partition-level", action="store_true", help="chain ports need lockup latches")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a partition")
    parser.add_argument("--exclude", action="append", default=[], help="instances that scan leaves out")
    arguments = parser.parse_args()

    try:
        description = read_chains(arguments.chains)
        partitions = {}
        for path in arguments.partition:
            inner = read_chains(path)
            partitions[inner["level"]] = inner
        layout = Layout(arguments.def_file)
        blocks = dict(read_block_lef(path) for path in arguments.block_lef)
    except (OSError, ValueError, DescriptionError) as error:
        print(f"scan check: cannot run: {error}")
        return 1

    # The description keeps the database's escapes, the DEF its own.
    for chain in description["chains"].values():
        for element in chain["elements"]:
            element["name"] = plain(element["name"])

    print(f"scan check {description['level']}: {arguments.def_file}")
    checker = Checker(layout, description, partitions, arguments.exclude, blocks)
    own_chains, through_chains = checker.counts(arguments.own, arguments.through)
    checker.lengths(own_chains, "own chains")
    checker.lengths(through_chains, "chains through partitions")
    for chain in sorted(description["chains"].values(), key=lambda c: c["number"]):
        checker.arithmetic(chain)
        for element in chain["elements"]:
            if element["kind"] == "block":
                checker.partition_chain(chain, element)
        checker.path(chain)
        checker.lockups(chain, arguments.partition_level)
    checker.coverage()
    checker.scan_enable()

    latches = sum(1 for c in description["chains"].values() for e in c["elements"] if e["kind"] == "latch")
    print(f"  lockup latches: {latches}")
    for failure in checker.failures[:40]:
        print(f"  FAIL {failure}")
    if len(checker.failures) > 40:
        print(f"  ... {len(checker.failures) - 40} more")
    print(f"scan check {description['level']}: {checker.passes} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
