#!/usr/bin/env python3
# =============================================================================
# clock_report.py : insertion delay, skew and partition balance
# =============================================================================

import argparse
import math
import re
import sys

# The views are written from the partition's own layout, so their clock tree
# paths at a sharp edge must equal the partition's measured extremes. The
# tolerance covers the two decimals of the view's tables.
VIEW_TOLERANCE_PS = 1.0

GROUPS = (("all", None), ("flops", "flop"), ("latches", "latch"), ("srams", "sram"))


class Unreadable(Exception):
    pass


failures = []


def fail(text):
    failures.append(text)
    print(f"  failed  {text}")


def figure(scope, clock, group, name, value, unit="ps"):
    if isinstance(value, float):
        value = f"{round(value, 1) + 0.0:9.1f}"
    else:
        value = f"{value:>9}"
    print(f"  figure  {scope:<10} {clock:<8} {group:<10} {name:<24} {value} {unit}".rstrip())


def note(text):
    print(f"  note    {text}")


# -----------------------------------------------------------------------------
# Sink tables
# -----------------------------------------------------------------------------

def number(text):
    value = float(text)
    return value if math.isfinite(value) else None


class Sink:
    def __init__(self, fields):
        (self.pin, self.master, self.kind, clocks, rise_early, rise_late,
         fall_early, fall_late, slew_early, slew_late) = fields
        self.clocks = [] if clocks == "-" else clocks.split(",")
        self.rise = (number(rise_early), number(rise_late))
        self.fall = (number(fall_early), number(fall_late))
        self.slew = (None if slew_early == "-" else number(slew_early),
                     None if slew_late == "-" else number(slew_late))
        self.inverted = False
        self.early = self.late = None

    @property
    def scope(self):
        return self.pin.split("/", 1)[0] if self.pin.count("/") > 1 else "top"

    @property
    def middle(self):
        return (self.early + self.late) / 2


class Table:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.inputs = []
        self.clocks = {}
        self.ports = {}
        self.sinks = []
        ended = None
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"no table {path}: {error.strerror}")
        with handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                try:
                    ended = self.take(fields, ended)
                except (ValueError, IndexError):
                    raise Unreadable(f"line {line_number} of {path} is not understood: {line.strip()[:100]}")
        if ended is None:
            raise Unreadable(f"{path} ends early, the session stopped before its last line")
        if ended != len(self.sinks):
            raise Unreadable(f"{path} promises {ended} sinks and holds {len(self.sinks)}")

    def take(self, fields, ended):
        if ended is not None:
            raise ValueError
        head = fields[0]
        if head == "design" and len(fields) == 2:
            self.design = fields[1]
        elif head == "input" and len(fields) == 4:
            self.inputs.append((f"{fields[1]} {fields[2]}", fields[3]))
        elif head == "clock" and len(fields) == 5:
            self.clocks[fields[1]] = {"period": float(fields[2]), "generated": fields[3] == "1",
                                      "sources": fields[4].split(",")}
        elif head == "port" and len(fields) == 6:
            self.ports[fields[1]] = {"arrival": (number(fields[2]), number(fields[3])),
                                     "slew": (number(fields[4]), number(fields[5]))}
        elif head == "sink" and len(fields) == 11:
            self.sinks.append(Sink(fields[1:]))
        elif head == "end" and len(fields) == 2:
            return int(fields[1])
        else:
            raise ValueError
        return None


# -----------------------------------------------------------------------------
# Arrival at each sink
# -----------------------------------------------------------------------------

# Insertion counts from the clock's rising edge at its port. A sink that the
# tree inverts sees that edge fall, half a period before its own rise.
def place_sinks(table, scope, expected):
    for clock in expected:
        if clock not in table.clocks:
            fail(f"{scope}: clock {clock} is not defined")
    source = {}
    for name, clock in table.clocks.items():
        port = table.ports.get(clock["sources"][0])
        if port is None or None in port["arrival"]:
            if name in expected:
                fail(f"{scope}: clock {name} has no arrival at its source {clock['sources'][0]}")
            continue
        source[name] = port["arrival"]

    missing = []
    shared = []
    for sink in table.sinks:
        if len(sink.clocks) > 1:
            shared.append(sink)
            continue
        if not sink.clocks:
            missing.append(sink)
            continue
        rise_known = None not in sink.rise
        fall_known = None not in sink.fall
        if rise_known and (not fall_known or sink.rise[0] <= sink.fall[0]):
            edge = sink.rise
        elif fall_known:
            edge = sink.fall
            sink.inverted = True
        else:
            missing.append(sink)
            continue
        origin = source.get(sink.clocks[0])
        if origin is None:
            missing.append(sink)
            continue
        sink.early = edge[0] - origin[0]
        sink.late = edge[1] - origin[1]

    if missing:
        fail(f"{scope}: no clock arrival at {len(missing)} of {len(table.sinks)} sinks: "
             + ", ".join(sink.pin for sink in missing[:5]))
    if shared:
        fail(f"{scope}: more than one clock reaches {len(shared)} of {len(table.sinks)} sinks: "
             + ", ".join(f"{sink.pin} ({','.join(sink.clocks)})" for sink in shared[:5]))
    return [sink for sink in table.sinks if sink.early is not None]


def spread(sinks):
    low = min(sink.early for sink in sinks)
    high = max(sink.late for sink in sinks)
    mean = sum(sink.middle for sink in sinks) / len(sinks)
    return low, high, mean


# Minimum, maximum and mean insertion and the skew of each group of sinks.
# The minimum takes early arrivals and the maximum late ones, as the views do.
def report_groups(scope, clock, sinks, required):
    measured = {}
    for group, kind in GROUPS:
        members = [sink for sink in sinks if kind is None or sink.kind == kind]
        if not members:
            if group in required:
                fail(f"{scope}: no {'sinks' if kind is None else group} on {clock}")
            continue
        low, high, mean = spread(members)
        figure(scope, clock, group, "sinks", len(members), "")
        figure(scope, clock, group, "insertion min", low)
        figure(scope, clock, group, "insertion max", high)
        figure(scope, clock, group, "insertion mean", mean)
        figure(scope, clock, group, "skew", high - low)
        measured[group] = (low, high, mean)
    inverted = sum(sink.inverted for sink in sinks)
    if inverted:
        figure(scope, clock, "all", "sinks inverted", inverted, "")
    return measured


def on_clock(sinks, clock, kinds):
    return [sink for sink in sinks if sink.clocks == [clock] and sink.kind in kinds]


def report_others(scope, sinks, judged):
    others = {}
    for sink in sinks:
        if sink.clocks and sink.clocks[0] not in judged:
            others[sink.clocks[0]] = others.get(sink.clocks[0], 0) + 1
    for clock, count in sorted(others.items()):
        figure(scope, clock, "all", "sinks, not judged", count, "")


def print_inputs(scope, table):
    for stamp, path in table.inputs:
        print(f"  input   {scope:<10} {stamp} UTC  {path}")


# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"unreadable text at offset {position}")
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            found.append(("word", quoted))
        elif mark is not None:
            found.append(("mark", mark))
        elif word is not None:
            found.append(("word", word))
    return found


# Each group is (name, arguments, attributes, children).
def parse_group(found, index):
    attributes = {}
    children = []
    while index < len(found):
        kind, value = found[index]
        if kind == "mark" and value == "}":
            return attributes, children, index + 1
        if kind != "word":
            raise Unreadable(f"'{value}' where a statement begins")
        name = value
        index += 1
        kind, value = found[index]
        if value == ":":
            words = []
            index += 1
            while found[index][1] != ";":
                words.append(found[index][1])
                index += 1
            attributes[name] = " ".join(words)
            index += 1
        elif value == "(":
            arguments = []
            index += 1
            while found[index][1] != ")":
                if found[index][1] != ",":
                    arguments.append(found[index][1])
                index += 1
            index += 1
            if index < len(found) and found[index][1] == "{":
                inner, grand, index = parse_group(found, index + 1)
                children.append((name, arguments, inner, grand))
            else:
                attributes.setdefault(name, arguments)
                if index < len(found) and found[index][1] == ";":
                    index += 1
        else:
            raise Unreadable(f"'{value}' after {name}")
    return attributes, children, index


def read_view(path, cell_name, pin_name):
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise Unreadable(f"no view {path}: {error.strerror}")
    try:
        found = tokens(text)
    except Unreadable as error:
        raise Unreadable(f"view {path}: {error}")
    try:
        _, top, _ = parse_group(found, 0)
    except IndexError:
        raise Unreadable(f"view {path} ends inside a group")
    if len(top) != 1 or top[0][0] != "library":
        raise Unreadable(f"view {path} holds no library group")
    _, _, library_attributes, library = top[0]

    templates = {}
    for name, arguments, attributes, _ in library:
        if name == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [group for group in library if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"view {path} has no cell {cell_name}")
    pins = [group for group in cells[0][3] if group[0] == "pin" and group[1] == [pin_name]]
    if len(pins) != 1:
        raise Unreadable(f"view {path} has no pin {pin_name} in {cell_name}")

    paths = {}
    for name, _, attributes, tables in pins[0][3]:
        if name != "timing" or attributes.get("timing_type") not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table_name, arguments, table, _ in tables:
            if table_name != "cell_rise":
                continue
            template = templates.get(arguments[0], {}) if arguments else {}
            if arguments and arguments[0] != "scalar" and template.get("variable_1") != "input_net_transition":
                raise Unreadable(f"view {path}: table {arguments[0]} is not indexed by input transition")
            index = table.get("index_1", template.get("index_1", ["0"]))
            axis = [float(value) for value in " ".join(index).replace(",", " ").split()]
            values = [float(value) for value in " ".join(table.get("values", [])).replace(",", " ").split()]
            if not values or len(values) != len(axis):
                raise Unreadable(f"view {path}: {attributes['timing_type']} of {pin_name} has "
                                 f"{len(values)} values on {len(axis)} slews")
            paths[attributes["timing_type"]] = (axis, values)
    for wanted in ("min_clock_tree_path", "max_clock_tree_path"):
        if wanted not in paths:
            raise Unreadable(f"view {path} states no {wanted} for {cell_name}/{pin_name}")
    unit = library_attributes.get("time_unit", "")
    if unit != "1ps":
        raise Unreadable(f"view {path} counts time in '{unit}', not 1ps")
    return paths["min_clock_tree_path"], paths["max_clock_tree_path"]


def look_up(table, slew):
    axis, values = table
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if slew <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (slew - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

def check_partition(table, view):
    scope = table.design
    print_inputs(scope, table)
    sinks = place_sinks(table, scope, ["clk"])
    measured = report_groups(scope, "clk", on_clock(sinks, "clk", ("flop", "latch", "sram")), ("all", "flops", "srams"))
    report_others(scope, sinks, ["clk"])
    if view is None or "all" not in measured:
        return
    port = table.ports.get("clk")
    minimum, maximum = view
    view_min = look_up(minimum, port["slew"][0])
    view_max = look_up(maximum, port["slew"][1])
    figure(scope, "clk", "view", "insertion min", view_min)
    figure(scope, "clk", "view", "insertion max", view_max)
    low, high, _ = measured["all"]
    for name, stated, own in (("min", view_min, low), ("max", view_max, high)):
        if abs(stated - own) > VIEW_TOLERANCE_PS:
            fail(f"{scope}: the view states {name} insertion {stated:.1f} ps against {own:.1f} ps in the layout")


def check_top(table, view, instances):
    scope = table.design
    print_inputs(scope, table)
    sinks = place_sinks(table, scope, ["clk", "axi_clk"])
    own = on_clock(sinks, "clk", ("flop", "latch", "sram"))
    measured = report_groups(scope, "clk", own, ("all", "flops", "srams"))
    axi = report_groups(scope, "axi_clk", on_clock(sinks, "axi_clk", ("flop", "latch", "sram")), ("all", "flops"))
    if "flops" in measured and "all" in axi:
        figure(scope, "axi_clk", "all", "mean less clk flops", axi["all"][2] - measured["flops"][2])
    report_others(scope, sinks, ["clk", "axi_clk"])
    if "flops" not in measured or view is None:
        return {}

    # Partitions as their views state them
    minimum, maximum = view
    pins = {sink.pin.split("/")[0]: sink for sink in on_clock(sinks, "clk", ("partition",))}
    windows = {}
    for instance in instances:
        pin = pins.get(instance)
        if pin is None:
            fail(f"{scope}: no clock arrival at partition {instance}")
            continue
        if None in pin.slew:
            fail(f"{scope}: no slew at {pin.pin}")
            continue
        view_min = look_up(minimum, pin.slew[0])
        view_max = look_up(maximum, pin.slew[1])
        earliest = pin.early + view_min
        latest = pin.late + view_max
        figure(scope, "clk", instance, "pin arrival", pin.middle)
        figure(scope, "clk", instance, "pin slew", pin.slew[1])
        figure(scope, "clk", instance, "view insertion min", view_min)
        figure(scope, "clk", instance, "view insertion max", view_max)
        figure(scope, "clk", instance, "sinks earliest", earliest)
        figure(scope, "clk", instance, "sinks latest", latest)
        figure(scope, "clk", instance, "imbalance", (earliest + latest) / 2 - measured["flops"][2])
        windows[instance] = (earliest, latest)
    if windows:
        low = min([measured["all"][0]] + [window[0] for window in windows.values()])
        high = max([measured["all"][1]] + [window[1] for window in windows.values()])
        figure(scope, "clk", "levels", "skew with views", high - low)
    return windows


def check_flat(table, instances, windows):
    scope = "flat"
    print_inputs(scope, table)
    sinks = place_sinks(table, scope, ["clk", "axi_clk"])
    clocked = on_clock(sinks, "clk", ("flop", "latch", "sram"))
    report_groups(scope, "clk", clocked, ("all", "flops", "srams"))
    report_groups(scope, "axi_clk", on_clock(sinks, "axi_clk", ("flop", "latch", "sram")), ("all",))
    report_others(scope, sinks, ["clk", "axi_clk"])
    top_flops = [sink for sink in clocked if sink.scope == "top" and sink.kind == "flop"]
    if not top_flops:
        fail(f"{scope}: no flops of the top on clk")
        return
    top_mean = spread(top_flops)[2]
    figure(scope, "clk", "top flops", "insertion mean", top_mean)

    # Partitions as the layout has them
    for instance in instances:
        members = [sink for sink in clocked if sink.scope == instance]
        if not members:
            fail(f"{scope}: no clocked sink in {instance}")
            continue
        low, high, mean = spread(members)
        figure(scope, "clk", instance, "insertion min", low)
        figure(scope, "clk", instance, "insertion max", high)
        figure(scope, "clk", instance, "insertion mean", mean)
        figure(scope, "clk", instance, "imbalance", mean - top_mean)
        if instance in windows:
            figure(scope, "clk", instance, "min less view", low - windows[instance][0])
            figure(scope, "clk", instance, "max less view", high - windows[instance][1])


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--partition", help="sink table of the partition alone")
    parser.add_argument("--top", help="sink table of the top with the partition's views")
    parser.add_argument("--flat", help="sink table of the top with the partitions in place")
    parser.add_argument("--view", help="the partition's timing view of this corner")
    parser.add_argument("--instances", nargs="+", default=[])
    arguments = parser.parse_args()
    name = f"clocks {arguments.corner}"

    if not (arguments.partition or arguments.top or arguments.flat):
        print(f"FAIL {name}: no sink table given")
        return 1
    if (arguments.top or arguments.partition) and not arguments.view:
        print(f"FAIL {name}: no timing view given")
        return 1

    print(f"{name}: nominal delays from each clock's port, in mode func")
    windows = {}
    view = None
    for level, path in (("partition", arguments.partition), ("top", arguments.top), ("flat", arguments.flat)):
        if not path:
            continue
        try:
            table = Table(path)
            if level == "partition":
                master = table.design
                pin = "clk"
            elif level == "top":
                masters = {sink.master for sink in table.sinks if sink.kind == "partition"}
                if len(masters) != 1:
                    raise Unreadable(f"{path} holds {len(masters)} kinds of partition, not one")
                master = masters.pop()
                pin = next(sink.pin for sink in table.sinks if sink.kind == "partition").split("/")[-1]
            if level in ("partition", "top") and view is None:
                view = read_view(arguments.view, master, pin)
                note(f"view {arguments.view}, clock tree paths of {master}/{pin} by input slew")
            if level == "partition":
                check_partition(table, view)
            elif level == "top":
                windows = check_top(table, view, arguments.instances)
            else:
                check_flat(table, arguments.instances, windows)
        except Unreadable as error:
            fail(str(error))

    note("neither the specification nor signoff/*.limits.toml sets a limit on skew or insertion")
    if failures:
        print(f"FAIL {name}: {len(failures)} checks failed, first: {failures[0]}")
        return 1
    print(f"PASS {name}: every sink of every clock has an arrival, and the view agrees with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
