#!/usr/bin/env python3
# =============================================================================
# edit_netlist.py : netlist copies for the equivalence check
# =============================================================================

import argparse
import re
import sys


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Module header
# -----------------------------------------------------------------------------

def module_span(text, top):
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\(", text, re.MULTILINE)
    if not start:
        raise Unreadable(f"no module {top}")
    header_end = text.find(");", start.end())
    body_end = text.find("endmodule", header_end)
    if header_end < 0 or body_end < 0:
        raise Unreadable(f"module {top} has no end")
    return start.end(), header_end, body_end


def remove_ports(text, top, ports):
    header_start, header_end, body_end = module_span(text, top)
    names = [name.strip() for name in text[header_start:header_end].split(",")]
    for port in ports:
        if port not in names:
            raise Unreadable(f"module {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = ",\n    ".join(kept)

    # The output becomes a wire, so its drivers stay and nothing else reads it.
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise Unreadable(f"port {port} of {top} is not a lone output declaration")
    return text[:header_start] + header + body + text[body_end:]


# -----------------------------------------------------------------------------
# Tied outputs
# -----------------------------------------------------------------------------

TIE_LOW = "TIELOx1_ASAP7_75t_L"


def tie_low(text, top, pattern):
    header_start, header_end, body_end = module_span(text, top)
    body = text[header_end:body_end]
    instance = re.compile(r"^(\s*)(\w+)\s+\\?(\S+)\s*\(([^;]*)\);", re.MULTILINE)
    output = re.compile(r"\.(?:Q|QN|Y)\s*\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)")
    tied = []

    def replace(match):
        if not re.fullmatch(pattern, match.group(3)):
            return match.group(0)
        nets = output.findall(match.group(4))
        if len(nets) != 1:
            raise Unreadable(f"instance {match.group(3)} has {len(nets)} outputs")
        tied.append(match.group(3))
        return f"{match.group(1)}{TIE_LOW} {match.group(3)} (.L({nets[0]}));"

    body = instance.sub(replace, body)
    return text[:header_end] + body + text[body_end:], tied


# -----------------------------------------------------------------------------
# Gate fault
# -----------------------------------------------------------------------------

# Two-input gates of the kit whose twin has the same pins and the other
# function.
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2xp33": "NOR2xp33", "NOR2xp33": "NAND2xp33",
         "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1", "XOR2xp5": "XNOR2xp5", "XNOR2xp5": "XOR2xp5"}

INSTANCE = re.compile(r"^(\s*)(\w+?)(_ASAP7_75t_\w+)\s+(\\?\S+)\s*\(([^;]*)\);", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)")


# The gate chosen is the first whose output is the D input of a flip-flop,
# so that the fault reaches a register in the next cycle.
def swap_gate(text, top, instance):
    header_start, header_end, body_end = module_span(text, top)
    body = text[header_end:body_end]
    matches = list(INSTANCE.finditer(body))

    loads = {}
    for match in matches:
        if re.match(r"DFF|SDF", match.group(2)):
            pins = dict(PIN.findall(match.group(5)))
            if "D" in pins:
                loads.setdefault(pins["D"], match.group(4))

    for match in matches:
        name = match.group(4)
        if instance and name.lstrip("\\") != instance.lstrip("\\"):
            continue
        pins = dict(PIN.findall(match.group(5)))
        if match.group(2) not in SWAPS or (not instance and pins.get("Y") not in loads):
            if instance:
                raise Unreadable(f"instance {instance} is a {match.group(2)}, which has no twin")
            continue
        master = SWAPS[match.group(2)]
        line = match.group(0).replace(match.group(2) + match.group(3), master + match.group(3), 1)
        body = body[:match.start()] + line + body[match.end():]
        changed = (name, match.group(2) + match.group(3), master + match.group(3),
                   loads.get(pins.get("Y"), "no flip-flop"))
        return text[:header_end] + body + text[body_end:], changed
    raise Unreadable(f"no instance {instance}" if instance else f"no two-input gate before a flip-flop in {top}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-low", help="instances whose output is tied low, as a pattern")
    parser.add_argument("--swap-gate", nargs="?", const="", default=None,
                        help="instance to change, by default the first gate before a flip-flop")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        if arguments.remove_port:
            text = remove_ports(text, arguments.top, arguments.remove_port)
        if arguments.tie_low:
            text, tied = tie_low(text, arguments.top, arguments.tie_low)
            print(f"edit_netlist: {len(tied)} outputs tied low")
        if arguments.swap_gate is not None:
            text, (name, old, new, load) = swap_gate(text, arguments.top, arguments.swap_gate)
            print(f"edit_netlist: {name} changed from {old} to {new}, before the D input of {load}")
    except (OSError, Unreadable) as error:
        sys.exit(f"edit_netlist: {error}")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
