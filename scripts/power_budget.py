#!/usr/bin/env python3
# Power budget of a signed-off layout

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                 "workload_energy_nj"]
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|fakediode)")
SUB_UNIT_CELLS = 20
STEMS = 25
GROUP_TOLERANCE = 0.02


class Broken(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise Broken("missing %s: %s" % (what, path))
    return path


# Sign-off figures

def read_report(run):
    path = need(os.path.join(run, "report.json"), "sign-off report")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Broken("cannot read %s: %s" % (path, error))
    figures = report.get("figures", {})
    missing = [name for name in POWER_FIGURES if name not in figures]
    if "power" not in report.get("checks", {}):
        raise Broken("%s has no power check" % path)
    if missing:
        raise Broken("%s lacks the power figures %s" % (path, ", ".join(missing)))
    periods = {match.group(1): value for name, value in figures.items()
               for match in [re.fullmatch(r"period_(\w+)_ns", name)] if match}
    if not periods:
        raise Broken("%s gives no clock period" % path)
    return report, periods


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"), "instance power table")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Broken("cannot read the header of %s" % path)
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Broken("cannot read line %d of %s: %s" % (number, path, line.strip()[:100]))
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Broken("%s lists no instance" % path)
    return rows


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"), "activity file")
    activity = {}
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = entry.match(line)
            if not match:
                raise Broken("cannot read line %d of %s: %s" % (number, path, line[:100]))
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        else:
            raise Broken("%s ends before the block that applies the activity" % path)
    if not activity:
        raise Broken("%s holds no activity" % path)
    return activity


def read_run_log(run):
    path = need(os.path.join(run, "activity", "run.log"), "workload log")
    log = {"clocks": {}, "loaded": {}, "sent": [], "reported": []}
    for line in open(path):
        if match := re.match(r"SIGNOFF clock (\S+) (\S+) (\d+)", line):
            log["clocks"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
        elif match := re.match(r"INFO shows T = (\d+) and G = (\d+)", line):
            log["taps"], log["guard"] = int(match.group(1)), int(match.group(2))
        elif match := re.match(r"loaded (\S+): (\d+) (beats|records)", line):
            log["loaded"][os.path.basename(match.group(1))] = int(match.group(2))
        elif match := re.match(r"histogram (\d+) sent .* at core cycle (\d+)", line):
            log["sent"].append(int(match.group(2)))
        elif match := re.match(r"histogram (\d+) reported at core cycle (\d+)", line):
            log["reported"].append(int(match.group(2)))
        elif match := re.match(r"core cycles between summary records over (\d+) intervals: largest (\d+), mean (\d+)", line):
            log["intervals"], log["largest"], log["mean"] = (int(value) for value in match.groups())
        elif match := re.match(r"test (\w+),", line):
            log["test"] = match.group(1)
        elif line.startswith("BENCH PASS"):
            log["passed"] = True
    for key, what in (("test", "its test"), ("taps", "T and G"), ("largest", "the cycles per histogram"),
                      ("passed", "BENCH PASS")):
        if key not in log:
            raise Broken("%s lacks %s" % (path, what))
    if not log["clocks"] or not log["sent"]:
        raise Broken("%s lacks its clock counts or histograms" % path)
    return log


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.memory = False
        self.energy = defaultdict(list)

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(re.sub(r"\[\d+\]$", "", pin)))


def read_liberty(paths):
    cells = {}
    for path in paths:
        need(path, "Liberty file")
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        power = None
        for line in open(path):
            text = line.split("/*")[0].strip()
            if match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text):
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell and (match := re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', text)):
                pin = re.sub(r"\[.*\]$", "", match.group(2))
                pin_depth = depth
            elif cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                cell.sequential = True
            elif cell and re.match(r"memory\s*\(", text):
                cell.memory = True
            elif cell and "clock_gating_integrated_cell" in text:
                cell.gate = True
            elif cell and pin and (match := re.match(r"direction\s*:\s*\"?(\w+)", text)):
                cell.directions.setdefault(pin, match.group(1))
            elif cell and pin and (match := re.match(r'function\s*:\s*"([^"]*)"', text)):
                cell.functions[pin] = match.group(1)
            elif cell and pin and re.match(r"clock\s*:\s*\"?true", text):
                cell.clocks.add(pin)
            elif cell and cell.memory and pin and re.match(r"(rise|fall)_power\s*\(", text):
                power = pin
            elif power and (match := re.match(r'values\s*\(\s*"([^",]+)"\s*\)', text)):
                cell.energy[power].append(float(match.group(1)))
                power = None
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = pin = None
    if not cells:
        raise Broken("no Liberty cell read from %s" % ", ".join(paths))
    return cells


def liberty_paths(run):
    path = need(os.path.join(run, "power", "power.tcl"), "power script")
    match = re.search(r"set ::so::libs \[list (.*)\]", open(path).read())
    if not match:
        raise Broken("%s names no Liberty files" % path)
    paths = []
    for name in re.findall(r'"([^"]+)"', match.group(1)):
        local = os.path.join(run, "power", os.path.basename(name))
        paths.append(local if os.path.isfile(local) else name)
    return paths


# DEF

def read_def(path):
    need(path, "DEF")
    scale = None
    components = {}
    ports = {}
    nets = {}
    lengths = {}
    sections = set()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                    scale = float(match.group(1))
                elif match := re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                    section = match.group(1)
                continue
            if line.startswith("END " + section):
                if statement:
                    raise Broken("%s: the %s section ends inside a statement" % (path, section))
                sections.add(section)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = re.match(r"\s*-\s+(\S+)\s*(.*)", text, re.S)
            if not head:
                raise Broken("%s: cannot read the %s entry %s" % (path, section, text.strip()[:100]))
            name, rest = unescape(head.group(1)), head.group(2)
            if section == "COMPONENTS":
                place = re.match(r"(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest, re.S)
                if not place:
                    raise Broken("%s: cannot read the component %s" % (path, name))
                components[name] = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale)
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
                ports[name] = direction.group(1) if direction else "INOUT"
            else:
                body = rest.split("+", 1)
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])]
                lengths[name] = wire_length(rest, scale)
    for wanted in ("COMPONENTS", "PINS", "NETS"):
        if wanted not in sections:
            raise Broken("%s has no complete %s section" % (path, wanted))
    if scale is None:
        raise Broken("%s gives no units" % path)
    return components, ports, nets, lengths


def wire_length(text, scale):
    total = 0.0
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0])
        last = None
        for x, y in points:
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                total += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
    return total / scale


# Netlist from the DEF

class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pins = defaultdict(dict)
        unknown = set()
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if ports.get(pin) == "OUTPUT":
                        self.sinks[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                    continue
                master = components.get(inst)
                if master is None:
                    raise Broken("net %s names the unplaced instance %s" % (net, inst))
                cell = cells.get(master[0])
                if cell is None:
                    unknown.add(master[0])
                    continue
                self.pins[inst][pin] = net
                if cell.direction(pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        if unknown:
            raise Broken("no Liberty for the cells %s" % ", ".join(sorted(unknown)[:5]))

    def cell(self, inst):
        return self.cells[self.components[inst][0]]

    def output_nets(self, inst):
        cell = self.cell(inst)
        return [net for pin, net in self.pins[inst].items() if cell.direction(pin) == "output"]

    def input_nets(self, inst):
        cell = self.cell(inst)
        return [net for pin, net in self.pins[inst].items() if cell.direction(pin) != "output"]


def kind_of(netlist, inst):
    master = netlist.components[inst][0]
    if PHYSICAL.search(master):
        return "physical"
    cell = netlist.cells[master]
    if cell.memory:
        return "macro"
    if cell.gate:
        return "gate"
    if cell.sequential:
        return "register"
    return "logic"


# Clock trees

def trace_clocks(netlist, clocks):
    tree = {}
    sinks = {}
    into_data = []
    for clock in clocks:
        start = [net for net, connections in netlist.nets.items() if ("PIN", clock) in connections]
        if not start:
            raise Broken("no net reaches the clock port %s" % clock)
        frontier = [(start[0], None, 0)]
        while frontier:
            net, parent, depth = frontier.pop()
            for inst, pin in netlist.sinks[net]:
                if inst == "PIN":
                    continue
                kind = kind_of(netlist, inst)
                cell = netlist.cell(inst)
                if kind in ("register", "macro") or (kind == "gate" and pin not in cell.clocks):
                    if pin in cell.clocks or kind == "macro":
                        sinks[(inst, pin)] = (clock, parent, depth)
                    else:
                        into_data.append((inst, pin, clock))
                    continue
                if inst in tree:
                    continue
                tree[inst] = (clock, parent, depth + 1, net)
                for out in netlist.output_nets(inst):
                    frontier.append((out, inst, depth + 1))
    return tree, sinks, into_data


def clock_path(tree, inst):
    path = []
    while inst is not None:
        path.append(inst)
        inst = tree[inst][1]
    return path[::-1]


def divergence(netlist, tree, sinks):
    registers = sorted(((inst, data) for (inst, pin), data in sinks.items() if kind_of(netlist, inst) == "register"),
                       key=lambda item: (item[1][2], item[0]))
    bit = {inst: index for index, (inst, data) in enumerate(registers)}
    below = defaultdict(int)
    of_clock = defaultdict(int)
    for inst, (clock, parent, depth) in registers:
        of_clock[clock] |= 1 << bit[inst]
        while parent is not None:
            below[parent] |= 1 << bit[inst]
            parent = tree[parent][1]
    memo = {}

    # capture registers that a net reaches through logic, scan inputs left out
    def reached(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        mask = 0
        for inst, pin in netlist.sinks[net]:
            if inst == "PIN" or inst in tree:
                continue
            kind = kind_of(netlist, inst)
            if kind == "register" and inst in bit and pin not in ("SCD", "SCE"):
                mask |= 1 << bit[inst]
            elif kind == "logic":
                for out in netlist.output_nets(inst):
                    mask |= reached(out)
        memo[net] = mask
        return mask

    same = {}
    crossing = {}
    for inst, (clock, parent, depth) in registers:
        mask = 0
        for net in netlist.output_nets(inst):
            mask |= reached(net)
        mask &= ~(1 << bit[inst])
        if not mask:
            continue
        other = mask & ~of_clock[clock]
        if other:
            capture = registers[other.bit_length() - 1]
            if depth + capture[1][2] > crossing.get(clock, (0,))[0]:
                crossing[clock] = (depth + capture[1][2], inst, capture[0], depth, capture[1][2])
        path = clock_path(tree, parent) if parent else []
        for level, node in enumerate(path):
            nearer = below[path[level + 1]] if level + 1 < len(path) else 0
            part = mask & below[node] & ~nearer
            if part:
                capture = registers[part.bit_length() - 1]
                apart = depth + capture[1][2] - 2 * (level + 1)
                if apart > same.get(clock, (0,))[0]:
                    same[clock] = (apart, inst, capture[0], level + 1, depth, capture[1][2])
    return same, crossing


# Ownership

def name_units(instances):
    counts = Counter()
    for name in instances:
        parts = name.split(".")
        if len(parts) > 2 and parts[0].startswith("u_") and parts[1].startswith("u_"):
            counts[parts[0] + "." + parts[1]] += 1
    subunits = {prefix for prefix, count in counts.items() if count >= SUB_UNIT_CELLS}

    def unit(name):
        parts = name.split(".")
        if len(parts) < 2 or not parts[0].startswith("u_"):
            return None
        if len(parts) > 2 and parts[0] + "." + parts[1] in subunits:
            return parts[0] + "." + parts[1]
        return parts[0]
    return unit


def stem(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[]", name))


def majority(units, order):
    counts = Counter(units)
    best = max(counts.values())
    return min((unit for unit, count in counts.items() if count == best), key=lambda unit: order.get(unit, 0))


def assign_owners(netlist, unit_of, tree, sinks_of_gate):
    owner = {}
    rule = {}
    for inst in netlist.components:
        kind = kind_of(netlist, inst)
        if kind == "physical":
            owner[inst], rule[inst] = "fill, taps and diodes", "cell kind"
        elif inst.startswith("spare_"):
            owner[inst], rule[inst] = "spares", "name"
        elif inst in tree:
            owner[inst], rule[inst] = "clock tree", "clock path"
        elif unit_of(inst):
            owner[inst], rule[inst] = unit_of(inst), "name"
    anchor = dict(owner)
    for gate, units in sinks_of_gate.items():
        if units:
            anchor[gate] = majority(units, {})
        elif unit_of(gate):
            anchor[gate] = unit_of(gate)
    order = {}
    for unit in anchor.values():
        order.setdefault(unit, len(order))
    for inst in netlist.components:
        if inst in owner:
            continue
        found = reach(netlist, inst, anchor, forward=True)
        if found:
            owner[inst], rule[inst] = majority(found, order), "fan-out"
            continue
        found = reach(netlist, inst, anchor, forward=False)
        if found:
            owner[inst], rule[inst] = majority(found, order), "fan-in"
        else:
            owner[inst], rule[inst] = "unowned", "none"
    return owner, rule


def reach(netlist, start, anchor, forward, levels=64):
    seen = {start}
    frontier = [start]
    for _ in range(levels):
        found = []
        following = []
        for inst in frontier:
            nets = netlist.output_nets(inst) if forward else netlist.input_nets(inst)
            for net in nets:
                ends = netlist.sinks[net] if forward else [netlist.driver[net]] if net in netlist.driver else []
                for other, pin in ends:
                    if other == "PIN":
                        found.append("top")
                    elif other in anchor and anchor[other] not in ("clock tree", "fill, taps and diodes", "spares"):
                        found.append(anchor[other])
                    elif other not in seen and other not in anchor:
                        seen.add(other)
                        following.append(other)
        if found:
            return found
        if not following:
            return []
        frontier = following
    return []


# Tables

def number(value, digits=3):
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return "{:,}".format(value)
    return "{:,.{}f}".format(value, digits)


def table(headers, rows):
    text = [[str(cell) for cell in headers]] + [[number(cell) if not isinstance(cell, str) else cell for cell in row]
                                                for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write(out, name, title, parts):
    path = os.path.join(out, name)
    with open(path, "w") as target:
        target.write(title + "\n" + "=" * len(title) + "\n\n")
        for part in parts:
            target.write(part.rstrip("\n") + "\n\n")
    say("wrote %s" % path)


def mw(watts):
    return watts * 1e3


# Sections of the budget

def power_groups(report, instances, netlist, tree, macro_mw, out, facts):
    figures = report["figures"]
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if name not in netlist.components:
            raise Broken("instance %s of the power table is not in the DEF" % name)
        kind = kind_of(netlist, name)
        group = ("macro" if kind == "macro" else "clock" if name in tree else
                 "sequential" if kind in ("register", "gate") else "combinational")
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage
        groups[group][3] += 1
    macros = [name for name in instances if kind_of(netlist, name) == "macro"]
    fixed = sum(macro_mw.get(instances[name][0], 0.0) for name in macros)
    liberty_macro = mw(sum(groups["macro"][:3]))
    rows = []
    checks = []
    for group in ("clock", "sequential", "combinational", "macro"):
        internal, switching, leakage, count = groups[group]
        sum_mw = mw(internal + switching + leakage) + (fixed if group == "macro" else 0.0)
        reported = figures[group + "_power_mw"]
        checks.append((group, reported, sum_mw))
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), sum_mw, reported,
                     100.0 * reported / figures["power_mw"]])
    for group, reported, summed in checks:
        if abs(summed - reported) > GROUP_TOLERANCE * max(reported, 0.1):
            raise Broken("the %s group sums to %.3f mW by instance but the report gives %.3f mW" % (group, summed, reported))
    leakage = figures["leakage_power_mw"]
    cell_leakage = sum(values[3] for name, values in instances.items() if kind_of(netlist, name) != "macro")
    rows.append(["total", sum(group[3] for group in groups.values()), figures["internal_power_mw"],
                 figures["switching_power_mw"], leakage, figures["power_mw"], figures["power_mw"], 100.0])
    split = table(["Part of macro_power_mw", "mW", "Share of total (%)"], [
        ["fixed, %d SRAMs at their counted power" % len(macros), fixed, 100.0 * fixed / figures["power_mw"]],
        ["from Liberty (internal, switching, leakage)", liberty_macro, 100.0 * liberty_macro / figures["power_mw"]],
        ["macro_power_mw as reported", figures["macro_power_mw"], 100.0 * figures["macro_power_mw"] / figures["power_mw"]]])
    without = figures["power_mw"] - fixed
    text = ("The groups are those of the sign-off's power check. Each group is summed again here from the "
            "instance table, with the clock group taken as every cell on a clock path, and agrees with the "
            "report within %.0f%%. Internal, switching and leakage columns hold the instance sums, and the "
            "macro row adds the fixed power of the SRAMs, which the instance table leaves out. Leakage is "
            "%.3f mW in all, %.2f%% of the total, of which the standard cells draw %.2f uW." % (
                100 * GROUP_TOLERANCE, leakage, 100.0 * leakage / figures["power_mw"], cell_leakage * 1e6))
    write(out, "groups.rst", "Power by group", [text,
          table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Summed (mW)", "Reported (mW)",
                 "Share (%)"], rows), split,
          "Without the fixed SRAM power the block draws %.3f mW over the workload." % without])
    facts.update({"cell_leakage_uw": cell_leakage * 1e6, "fixed_macro_mw": fixed, "liberty_macro_mw": liberty_macro, "without_fixed_mw": without,
                  "macros": len(macros), "groups": {row[0]: row[5] for row in rows}})


def read_register_base(path):
    counts = {}
    label = None
    with open(need(path, "register count of the base release")) as source:
        for number_of_line, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("# release "):
                label = line[2:]
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                raise Broken("cannot read line %d of %s: %r" % (number_of_line, path, line))
            counts[fields[0]] = int(fields[1])
    if label is None or not counts:
        raise Broken("%s names no release or holds no counts" % path)
    return label, counts


def register_units(instances, netlist, owner, base, out, facts):
    counts = Counter(owner[name] for name in instances if kind_of(netlist, name) == "register")
    facts["register_count"] = dict(counts)
    headers = ["Owner", "Registers"]
    rows = [[unit, counts[unit]] for unit in sorted(counts, key=lambda unit: -counts[unit])]
    text = ("Registers counts the flip-flops of the power table by the owners of the table above. Clock gates "
            "and latches are not counted.")
    if base:
        label, base_counts = base
        headers = ["Owner", "Registers, " + label, "Registers", "Added"]
        units = sorted(set(counts) | set(base_counts), key=lambda unit: -counts.get(unit, 0))
        rows = [[unit, base_counts.get(unit, 0), counts.get(unit, 0), counts.get(unit, 0) - base_counts.get(unit, 0)]
                for unit in units]
        rows.append(["total", sum(base_counts.values()), sum(counts.values()),
                     sum(counts.values()) - sum(base_counts.values())])
        facts["registers_added"] = sum(counts.values()) - sum(base_counts.values())
        text += " The base counts come from %s." % label
    else:
        rows.append(["total", sum(counts.values())])
    write(out, "registers.rst", "Registers by unit", [text, table(headers, rows)])


def power_units(instances, netlist, owner, rule, tree, sinks, unit_of, out, facts):
    power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        entry = power[owner[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind_of(netlist, name) in ("register", "gate") and name not in tree:
            entry[5] += total

    # spread each clock cell over the registers below it
    below = defaultdict(Counter)
    for (inst, pin), (clock, parent, depth) in sinks.items():
        unit = unit_of(inst) or "top"
        while parent is not None:
            below[parent][unit] += 1
            parent = tree[parent][1]
    share = defaultdict(float)
    for inst in tree:
        served = below[inst]
        count = sum(served.values())
        total = instances[inst][4] if inst in instances else 0.0
        if not count:
            share["no register"] += total
            continue
        for unit, registers in served.items():
            share[unit] += total * registers / count
    total_all = sum(entry[4] for entry in power.values())
    rows = []
    for unit, (cells, internal, switching, leakage, total, registers) in sorted(power.items(), key=lambda item: -item[1][4]):
        rows.append([unit, cells, mw(internal), mw(switching), mw(leakage), mw(registers), mw(total - registers),
                     mw(total), 100 * total / total_all, mw(share.get(unit, 0.0)) if unit != "clock tree" else ""])
    rows.append(["total of the instance table", sum(entry[0] for entry in power.values()),
                 mw(sum(e[1] for e in power.values())), mw(sum(e[2] for e in power.values())),
                 mw(sum(e[3] for e in power.values())), mw(sum(e[5] for e in power.values())),
                 mw(total_all - sum(e[5] for e in power.values())), mw(total_all), 100.0, mw(sum(share.values()))])
    rows.append(["fixed SRAM power", "", "", "", "", "", "", facts["fixed_macro_mw"], "", ""])
    rows.append(["total", "", "", "", "", "", "", mw(total_all) + facts["fixed_macro_mw"], "", ""])
    rules = Counter(rule[name] for name in instances)
    logic_rules = Counter(rule[name] for name in instances if kind_of(netlist, name) in ("logic",)
                          and not name.startswith("spare_"))
    rule_rows = [[name, rules[name], logic_rules[name]] for name in ("name", "clock path", "fan-out", "fan-in",
                                                                      "cell kind", "none")]
    text = ("The shares are of the instance table, without the fixed SRAM power. Registers holds the "
            "registers and the clock gates that no clock reaches (the spare ones), Logic the rest of the row. ")
    text += ("Every instance of the power table is owned by exactly one row. A register, macro or other cell whose "
            "name starts with a unit's instance (``u_detect.u_cfar``, ``u_bank3``) belongs to that unit, and a "
            "second-level instance with %d or more named cells is a unit of its own. Every cell on a clock path "
            "from a clock port (buffers, inverters and clock gates) is in the clock tree, whose power holds the "
            "switching of the clock nets. Any other cell is owned by connectivity. Fan-out: its output is followed "
            "through unnamed cells, level by level, to the first level that reaches owned cells (a clock gate's "
            "enable counts for the unit of the registers that it clocks, an output port for ``top``), and the unit "
            "most often reached owns it. Fan-in: a cell whose output reaches no owned cell takes the unit of the "
            "cells that drive it, found the same way backwards. A tie goes to the unit found first in the "
            "instance order. Spares, fill, taps and antenna diodes are rows of their own." % SUB_UNIT_CELLS)
    clock_text = ("The last column spreads the clock tree over the units: each clock cell's power is divided "
                  "among the register and macro clock pins below it. It is part of the clock tree row, not of the "
                  "unit's own row.")
    write(out, "units.rst", "Power by unit", [text,
          table(["Owner", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Registers (mW)", "Logic (mW)",
                 "Total (mW)", "Share (%)", "Clock tree share (mW)"], rows), clock_text,
          table(["Rule", "Cells", "Of them logic cells"], rule_rows)])
    facts["units"] = {row[0]: {"cells": row[1], "registers_mw": row[5], "logic_mw": row[6], "total_mw": row[7],
                               "clock_share_mw": row[9]} for row in rows}
    facts["ownership"] = dict(rules)
    facts["clock_share_mw"] = {unit: mw(value) for unit, value in share.items()}


def clock_gating(instances, activity, netlist, tree, sinks, unit_of, window_ns, periods, out, facts):
    gates = [inst for inst in tree if kind_of(netlist, inst) == "gate"]
    registers = {inst: data for (inst, pin), data in sinks.items() if kind_of(netlist, inst) == "register"}
    behind = defaultdict(list)
    ungated = []
    for inst, (clock, parent, depth) in registers.items():
        path = clock_path(tree, parent) if parent else []
        chain = [cell for cell in path if kind_of(netlist, cell) == "gate"]
        if chain:
            behind[chain[-1]].append(inst)
        else:
            ungated.append(inst)
    rows = []
    by_unit = defaultdict(lambda: [0, 0, 0.0, 0.0])
    duty_of = {}
    for gate in gates:
        cell = netlist.cell(gate)
        clock_pin = next(iter(cell.clocks & set(netlist.pins[gate])), None)
        output = next((pin for pin in netlist.pins[gate] if cell.direction(pin) == "output"), None)
        try:
            edges_in = activity["%s.%s" % (gate, clock_pin)][0]
            edges_out = activity["%s.%s" % (gate, output)][0]
        except KeyError:
            raise Broken("no activity for the clock pins of the gate %s" % gate)
        duty = edges_out / edges_in if edges_in else 0.0
        duty_of[gate] = duty
        served = behind.get(gate, [])
        units = Counter(unit_of(name) or "top" for name in served)
        unit = units.most_common(1)[0][0] if units else (unit_of(gate) or "top")
        rows.append([gate, unit, len(served), tree[gate][2], 100.0 * duty])
        by_unit[unit][0] += 1
        by_unit[unit][1] += len(served)
        by_unit[unit][2] += duty * len(served)
        by_unit[unit][3] += duty
    rows.sort(key=lambda row: (row[1], -row[2], row[0]))
    unit_rows = [[unit, count, served, 100.0 * by_gate / count, 100.0 * weighted / served if served else ""]
                 for unit, (count, served, weighted, by_gate) in sorted(by_unit.items())]

    # clock tree power ahead of every gate, which toggles at every edge
    ahead = sum(instances[inst][4] for inst in tree if kind_of(netlist, inst) != "gate"
                and not any(kind_of(netlist, cell) == "gate" for cell in clock_path(tree, inst)))
    gates_power = sum(instances[inst][4] for inst in gates)

    # registers that no gate serves
    ungated_own = sum(instances[inst][4] for inst in ungated)
    ungated_units = Counter(unit_of(inst) or "top" for inst in ungated)
    clock_total = sum(instances[inst][4] for inst in tree)

    # each clock cell's power spread evenly over the register and macro pins below it
    served = defaultdict(list)
    for (inst, pin), (clock, parent, depth) in sinks.items():
        while parent is not None:
            served[parent].append(inst)
            parent = tree[parent][1]
    register_share = defaultdict(float)
    register_behind = defaultdict(float)
    ahead_of_gate = defaultdict(float)
    place = defaultdict(lambda: [0.0, 0.0, 0.0])
    for cell, names in served.items():
        kind = kind_of(netlist, cell)
        ahead_of_gates = kind != "gate" and not any(kind_of(netlist, other) == "gate" for other in clock_path(tree, cell))
        column = 1 if kind == "gate" else 0 if ahead_of_gates else 2
        for name in names:
            register_share[name] += instances[cell][4] / len(names)
            place[unit_of(name) or "top"][column] += instances[cell][4] / len(names)
            if column == 2:
                register_behind[name] += instances[cell][4] / len(names)

    # first gates and ungated registers below each cell ahead of the gates
    gates_below = defaultdict(set)
    ends_below = defaultdict(set)
    unit_below = defaultdict(list)
    ungated_set = set(ungated)
    for (inst, pin), (clock, parent, depth) in sinks.items():
        path = clock_path(tree, parent) if parent else []
        first = next((cell for cell in path if kind_of(netlist, cell) == "gate"), None)
        if first is not None:
            unit_below[first].append(unit_of(inst) or "top")
        end = (unit_of(inst) or "top") if inst in ungated_set else None
        for cell in path[:path.index(first)] if first else path:
            gates_below[cell].add(first)
            ends_below[cell].add(end)

    # Credit a tree cell to a first gate only when every pin below it sits behind that gate. A cell
    # that also feeds another gate or an ungated pin keeps running at the union of their enables.
    for gate in unit_below:
        ahead_of_gate[gate] = 0.0
    ungated_tree = defaultdict(float)
    for cell, below in gates_below.items():
        if len(below) == 1 and None not in below:
            ahead_of_gate[next(iter(below))] += instances[cell][4]
        ends = ends_below[cell]
        if len(ends) == 1 and None not in ends:
            ungated_tree[next(iter(ends))] += instances[cell][4]
    ungated_clock = sum(register_share[inst] for inst in ungated)
    unit_gate_duty = {unit_of(gate): duty_of[gate] for gate in gates
                      if unit_of(gate) and re.fullmatch(r"u_\w+(\.u_\w+)?\.u_gate\.u_cell", gate)}
    place_rows = [[unit, mw(ahead_share), mw(gate_share), mw(behind_share),
                   100.0 * unit_gate_duty[unit] if unit in unit_gate_duty else ""]
                  for unit, (ahead_share, gate_share, behind_share) in sorted(place.items(), key=lambda item: -item[1][0])]

    # edges at which a register keeps its value
    edges = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    stems = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for inst, (clock, parent, depth) in registers.items():
        cell = netlist.cell(inst)
        clock_pin = next(iter(cell.clocks & set(netlist.pins[inst])))
        outputs = [pin for pin in ("Q", "Q_N") if pin in netlist.pins[inst]] or \
                  [pin for pin in netlist.pins[inst] if cell.direction(pin) == "output"]
        key = "%s.%s" % (inst, clock_pin)
        if key not in activity or not outputs or "%s.%s" % (inst, outputs[0]) not in activity:
            raise Broken("no activity for the register %s" % inst)
        rising = activity[key][0] / 2 * window_ns * 1e-9
        changes = activity["%s.%s" % (inst, outputs[0])][0] * window_ns * 1e-9
        free = window_ns / periods[clock]
        for entry in (edges[unit_of(inst) or "top"], stems[stem(inst)]):
            entry[0] += 1
            entry[1] += rising
            entry[2] += changes
            entry[3] += max(0.0, rising - changes)
            entry[4] += free
        stems[stem(inst)][5] += instances[inst][4]
        stems[stem(inst)][6] += register_share[inst]
        stems[stem(inst)][7] += register_behind[inst]
    edge_rows = []
    for unit, (count, rising, changes, unchanged, free) in sorted(edges.items(), key=lambda item: -item[1][3]):
        edge_rows.append([unit, count, rising / 1e6, changes / 1e6, unchanged / 1e6,
                          100.0 * unchanged / rising if rising else 0.0, 100.0 * rising / free])
    totals = [sum(entry[index] for entry in edges.values()) for index in range(5)]
    edge_rows.append(["total", totals[0], totals[1] / 1e6, totals[2] / 1e6, totals[3] / 1e6,
                      100.0 * totals[3] / totals[1], 100.0 * totals[1] / totals[4]])
    # List every register group in the figures, so that a measure finds its group after a change,
    # and the largest in the table
    all_stem_rows = [[name, count, rising / 1e6, unchanged / 1e6, 100.0 * unchanged / rising if rising else 0.0,
                      100.0 * rising / free, mw(own), mw(share), mw(behind)]
                     for name, (count, rising, changes, unchanged, free, own, share, behind) in
                     sorted(stems.items(), key=lambda item: -item[1][3])]
    stem_rows = all_stem_rows[:STEMS]
    bands = Counter()
    for row in rows:
        bands[min(9, int(row[4] // 10))] += 1
    band_rows = [["%d to %d" % (10 * band, 10 * band + 10), bands[band]] for band in range(10)]
    write(out, "clock_gating.rst", "Clock gating", [
        "The enable duty of a clock gate is the number of edges at its gated output over those at its clock "
        "input, over the whole workload window of %.1f us. A register is behind the last gate on its clock path. "
        "The block has %d clock gates, and %d of %d registers are behind one." % (window_ns / 1e3, len(gates),
                                                                                 len(registers) - len(ungated), len(registers)),
        table(["Unit", "Gates", "Registers behind them", "Mean enable duty, by gate (%)",
               "Mean enable duty, by register (%)"], unit_rows),
        "Of the clock tree's %.3f mW, %.3f mW is drawn by the buffers and inverters ahead of every gate, which "
        "switch at every edge, %.3f mW by the gates themselves and %.3f mW by the cells behind them." % (
            mw(clock_total), mw(ahead), mw(gates_power), mw(clock_total - ahead - gates_power)),
        "By unit, with the power of each clock cell spread evenly over the clock pins below it, and the duty of "
        "the unit's own gate (``u_gate``) where it has one:",
        table(["Unit", "Ahead of the gates (mW)", "Gates (mW)", "Behind the gates (mW)", "Unit gate duty (%)"],
              place_rows),
        table(["Enable duty (%)", "Gates"], band_rows),
        "%d registers are behind no gate (%s). The clock tree that serves them alone, and their share of the "
        "cells that serve both, draws %.3f mW of the clock tree's %.3f mW, and the registers themselves draw "
        "%.3f mW." % (len(ungated), ", ".join("%s %d" % item for item in ungated_units.most_common()),
                      mw(ungated_clock), mw(clock_total), mw(ungated_own)),
        "An unchanged edge is a rising edge at a register's clock pin at which its output does not change. "
        "The clock edges are those that reach the pin, so a closed gate removes them. The last column is the "
        "share of the clock's cycles over the window that reach the unit's registers.",
        table(["Unit", "Registers", "Clock edges (M)", "Output changes (M)", "Unchanged edges (M)",
               "Unchanged (%)", "Edges reaching the pin (%)"], edge_rows),
        "The register groups with the most unchanged edges follow. A group is a register name without its "
        "bit and array indices. The last column is the part of the group's clock tree share that is drawn "
        "by cells behind a clock gate.",
        table(["Register group", "Registers", "Clock edges (M)", "Unchanged edges (M)", "Unchanged (%)",
               "Edges reaching the pin (%)", "Registers (mW)", "Clock tree share (mW)",
               "Of it behind the gates (mW)"], stem_rows)])
    write(out, "clock_gates.rst", "Clock gates", [
        "Every clock gate, with the unit of the registers behind it and its enable duty over the workload.",
        table(["Gate", "Unit", "Registers", "Cells from the port", "Enable duty (%)"], rows)])
    facts.update({"gates": len(gates), "registers": len(registers), "ungated": len(ungated),
                  "ungated_units": dict(ungated_units), "ungated_clock_mw": mw(ungated_clock),
                  "ungated_own_mw": mw(ungated_own), "clock_tree_mw": mw(clock_total),
                  "gating_by_unit": {row[0]: row[1:] for row in unit_rows},
                  "unchanged": {row[0]: row[1:] for row in edge_rows}, "stems": all_stem_rows,
                  "ahead_mw": mw(ahead), "gates_mw": mw(gates_power), "gate_duty": duty_of,
                  "place": {row[0]: row[1:] for row in place_rows},
                  "first_gate_tree_mw": [[majority(unit_below[gate], {}), gate, mw(power)]
                                         for gate, power in sorted(ahead_of_gate.items())],
                  "ungated_tree_by_unit": {unit: mw(ungated_tree[unit]) for unit in ungated_units},
                  "ungated_own_by_unit": {unit: mw(sum(instances[inst][4] for inst in ungated
                                                       if (unit_of(inst) or "top") == unit)) for unit in ungated_units}})


def sram_accesses(instances, activity, netlist, cells, sinks, log, records, window_ns, periods, macro_mw, out, facts):
    macros = sorted(inst for inst in netlist.components if kind_of(netlist, inst) == "macro")
    histograms = len(log["reported"])
    taps, guard = log["taps"], log["guard"]
    half = taps // 2
    window_words = (3 * taps + 4 * guard + 31 + 1) // 2
    subtract_words = (taps + 1) // 2 + 1
    returns = records["returns"]
    per = returns / histograms if histograms else 0.0
    need_write = 512 + per * subtract_words
    need_read = 512 + per * (subtract_words + window_words)
    rows = []
    energy_rows = []
    totals = defaultdict(float)
    for inst in macros:
        cell = netlist.cell(inst)
        clock = next((data[0] for (name, pin), data in sinks.items() if name == inst), None)
        if clock is None:
            raise Broken("the macro %s is on no clock tree" % inst)
        period = periods[clock]
        for port in sorted(pin for pin in cell.clocks):
            index = port[-1]
            select = activity.get("%s.csb%s" % (inst, index))
            edges = activity.get("%s.%s" % (inst, port))
            if select is None or edges is None:
                raise Broken("no activity for %s.csb%s or its clock" % (inst, index))
            write_enable = activity.get("%s.web%s" % (inst, index))
            accesses = (1.0 - select[1]) * window_ns / period
            rising = edges[0] / 2 * window_ns * 1e-9
            if write_enable is None:
                kind = "read"
            elif write_enable[0] == 0 and write_enable[1] == 0.0:
                kind = "write"
            elif write_enable[0] == 0 and write_enable[1] == 1.0:
                kind = "read"
            else:
                kind = "read and write"
            energy = cell.energy.get(port, [])
            if not energy:
                raise Broken("the Liberty of %s gives no internal power on %s" % (cell.name, port))
            cycle_pj = 2 * max(energy)
            rows.append([inst, port, kind, int(round(accesses)), int(round(rising)), cycle_pj,
                         mw(edges[0] * max(energy) * 1e-12)])
            group = "walk" if "1024" in cell.name else "banks"
            totals[(group, kind)] += accesses
            totals[(group, "energy")] = cycle_pj
    bank_writes, bank_reads = totals[("banks", "write")], totals[("banks", "read")]
    rate = 1e9 / (log["largest"] * periods.get("clk_core", 1.0))
    bank_pj = totals[("banks", "energy")]
    walk_pj = totals[("walk", "energy")]
    walk_writes = totals[("walk", "write")]
    walk_reads = totals[("walk", "read")]
    need_walk_writes = 1024 + records["walk_writes"]
    need_walk_reads = returns + records["walk_reads"]
    compare = [
        ["bank writes", int(round(bank_writes)), bank_writes / histograms, need_write,
         "fill 512, subtraction %d a return" % subtract_words],
        ["bank reads", int(round(bank_reads)), bank_reads / histograms, need_read,
         "first pass 512, subtraction %d and refilter %d a return" % (subtract_words, window_words)],
        ["walk writes", int(round(walk_writes)), "", need_walk_writes,
         "clear after reset 1,024, configuration %d" % records["walk_writes"]],
        ["walk reads", int(round(walk_reads)), walk_reads / histograms, need_walk_reads / histograms,
         "one a return"],
    ]
    steady_bank = (need_write + need_read) * bank_pj * 1e-12 * rate * 1e3
    steady_walk = per * walk_pj * 1e-12 * rate * 1e3
    liberty = mw(sum(instances[inst][4] for inst in macros))
    fixed = sum(macro_mw.get(netlist.components[inst][0], 0.0) for inst in macros)
    energy_rows = [["bank, one access on one port", bank_pj, steady_bank, "%.0f accesses a histogram" % (need_write + need_read)],
                   ["walk table, one access", walk_pj, steady_walk, "%.0f reads a histogram" % per]]
    write(out, "sram.rst", "SRAM accesses", [
        "An access is a rising clock edge at a macro port with its chip select low. The count is the time "
        "with the select low over the workload window, divided by the clock period; the clock edges that "
        "reach the port are given beside it. Port 0 of every macro has its write enable held low and only "
        "writes, and port 1 only reads. The energy is the Liberty's internal power of the port's clock pin, "
        "the same for a read, a write and a deselected cycle, so a clock edge that reaches the pin costs an "
        "access whatever the select.",
        table(["Macro", "Port", "Use", "Accesses", "Clock edges", "Energy a cycle (pJ)", "Liberty power (mW)"], rows),
        "The function needs these accesses for %d histograms of %.0f returns each (T = %d, G = %d). The "
        "refilter window reads %d words and the subtraction reads and writes %d words of each return." % (
            histograms, per, taps, guard, window_words, subtract_words),
        table(["Accesses", "Measured", "Measured a histogram", "Needed a histogram", "Needed for"], compare),
        "At the workload's rate of one histogram every %d core cycles (%.0f histograms a second), the needed "
        "accesses draw the power below by the Liberty tables. The sign-off adds a fixed %.1f mW for the %d "
        "macros, whatever their activity, against %.3f mW from Liberty over the whole window." % (
            log["largest"], rate, fixed, len(macros), liberty),
        table(["Access", "Energy (pJ)", "Power at the workload's rate (mW)", "Basis"], energy_rows)])
    facts.update({"sram_rows": rows, "bank_writes": bank_writes, "bank_reads": bank_reads, "need_write": need_write,
                  "need_read": need_read, "walk_writes": walk_writes, "walk_reads": walk_reads,
                  "steady_bank_mw": steady_bank, "steady_walk_mw": steady_walk, "bank_pj": bank_pj,
                  "walk_pj": walk_pj, "rate": rate})


def clock_trees(instances, netlist, tree, sinks, lengths, clocks, out, facts):
    same, crossing = divergence(netlist, tree, sinks)
    rows = []
    depth_parts = []
    for clock in clocks:
        cells = [inst for inst, data in tree.items() if data[0] == clock]
        kinds = Counter()
        for inst in cells:
            master = netlist.components[inst][0]
            kind = kind_of(netlist, inst)
            kinds["gates" if kind == "gate" else "inverters" if re.search(r"__(clk)?inv", master) else
                  "buffers" if re.search(r"__\w*(buf|dlygate|dlymetal)", master) else "other"] += 1
        nets = {data[3] for inst, data in tree.items() if data[0] == clock}
        nets |= {net for inst in cells for net in netlist.output_nets(inst)}
        wire = sum(lengths.get(net, 0.0) for net in nets)
        ends = {key: data for key, data in sinks.items() if data[0] == clock}
        registers = {key: data for key, data in ends.items() if kind_of(netlist, key[0]) == "register"}
        if not registers:
            raise Broken("the clock %s reaches no register" % clock)
        depths = [data[2] for data in registers.values()]
        power = mw(sum(instances[inst][4] for inst in cells if inst in instances))
        rows.append([clock, kinds["buffers"], kinds["inverters"], kinds["gates"], kinds["other"], len(registers),
                     len(ends) - len(registers), "%d to %d" % (min(depths), max(depths)), wire / 1e3, power])
        shallow = min(registers, key=lambda key: (registers[key][2], key))
        deep = max(registers, key=lambda key: (registers[key][2], key))
        for label, key in (("shallowest", shallow), ("deepest", deep)):
            path = clock_path(tree, registers[key][1]) if registers[key][1] else []
            counted = Counter("gate" if kind_of(netlist, inst) == "gate" else "inverter"
                              if re.search(r"__(clk)?inv", netlist.components[inst][0]) else "buffer" for inst in path)
            gates = [inst for inst in path if kind_of(netlist, inst) == "gate"]
            depth_parts.append("The %s %s register is ``%s`` (%s), %d cells from the port: %s. Its gates: %s." % (
                label, clock, key[0], netlist.components[key[0]][0].split("__")[-1], len(path),
                ", ".join("%d %s%s" % (count, kind, "s" if count > 1 else "") for kind, count in sorted(counted.items())),
                ", ".join("``%s``" % gate for gate in gates) or "none"))
            facts.setdefault("depth", {})["%s_%s" % (clock, label)] = {
                "register": key[0], "cells": len(path), "gates": gates, "kinds": dict(counted),
                "path": [(inst, netlist.components[inst][0].split("__")[-1]) for inst in path]}
        extremes = Counter()
        example = {}
        for low in (key for key in registers if registers[key][2] == min(depths)):
            low_path = clock_path(tree, registers[low][1])
            for high in (key for key in registers if registers[key][2] == max(depths)):
                high_path = clock_path(tree, registers[high][1])
                common = 0
                while common < min(len(low_path), len(high_path)) and low_path[common] == high_path[common]:
                    common += 1
                apart = len(low_path) + len(high_path) - 2 * common
                extremes[apart] += 1
                example.setdefault(apart, (low[0], high[0], common))
        usual = extremes.most_common(1)[0][0]
        depth_parts.append(
            "A pair of a shallowest and a deepest %s register share %s cells of their clock paths, so the paths "
            "differ in %s cells (%s pairs). For example ``%s`` and ``%s`` share %d cells and differ in %d." % (
                clock, " or ".join(str((min(depths) + max(depths) - apart) // 2) for apart in sorted(extremes)),
                " or ".join(str(apart) for apart in sorted(extremes)),
                ", ".join("%s with %d" % (number(extremes[apart]), apart) for apart in sorted(extremes)),
                example[usual][0], example[usual][1], example[usual][2], usual))
        if clock in same:
            apart, launch, capture, common, launch_depth, capture_depth = same[clock]
            depth_parts.append(
                "Among the %s registers joined by a data path, the clock paths that differ most are those of "
                "``%s`` (%d cells) and ``%s`` (%d cells), which share %d cells and differ in %d." % (
                    clock, launch, launch_depth, capture, capture_depth, common, apart))
        if clock in crossing:
            total, launch, capture, launch_depth, capture_depth = crossing[clock]
            depth_parts.append(
                "Across the clocks, the longest pair of clock paths from ``%s`` (%d cells from %s) to ``%s`` (%d "
                "cells from its own port) adds up to %d cells." % (launch, launch_depth, clock, capture,
                                                                  capture_depth, total))
        facts.setdefault("apart", {})[clock] = {"extremes": dict(extremes), "example": example[usual],
                                                 "same": same.get(clock), "crossing": crossing.get(clock)}
        spread = Counter(depths)
        depth_parts.append(table(["Cells from %s" % clock, "Registers"],
                                 [[depth, spread[depth]] for depth in sorted(spread)]))
        gate_depths = defaultdict(Counter)
        for key, data in registers.items():
            path = clock_path(tree, data[1]) if data[1] else []
            gate_depths[sum(1 for inst in path if kind_of(netlist, inst) == "gate")][data[2]] += 1
        depth_parts.append(table(["Gates on the path", "Registers", "Cells from the port"],
                                 [[count, sum(values.values()), "%d to %d" % (min(values), max(values))]
                                  for count, values in sorted(gate_depths.items())]))
        facts.setdefault("trees", {})[clock] = {"buffers": kinds["buffers"], "inverters": kinds["inverters"],
                                                 "gates": kinds["gates"], "other": kinds["other"],
                                                 "registers": len(registers), "macro_pins": len(ends) - len(registers),
                                                 "min_depth": min(depths), "max_depth": max(depths),
                                                 "wire_mm": wire / 1e3, "power_mw": power}
    write(out, "clock_trees.rst", "Clock trees", [
        "Each tree is traced in the final DEF from its clock port through every buffer, inverter and clock "
        "gate to the clock pins of the registers and macros. A level is one cell on the path, gates included. "
        "The wire is the routed length of the tree's nets, and the power is that of its cells, with the "
        "switching of the nets that they drive.",
        table(["Clock", "Buffers", "Inverters", "Gates", "Other cells", "Registers", "Macro pins", "Levels",
               "Wire (mm)", "Power (mW)"], rows)] + depth_parts)


def read_records(cases):
    beats = need(os.path.join(cases, "workload.beats.hex"), "workload beats")
    path = need(os.path.join(cases, "workload.records.hex"), "workload records")
    lines = [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]
    try:
        values = [int(line, 16) for line in lines]
    except ValueError:
        raise Broken("cannot read the records of %s" % path)
    if not values or values[0] != len(values) - 1:
        raise Broken("%s counts %s records but holds %d" % (path, values[0] if values else 0, len(values) - 1))
    found = {"records": values[0], "returns": 0, "refit": 0, "summaries": 0, "walk_writes": 0, "walk_reads": 0,
             "echoes": 0}
    for record in values[1:]:
        kind = record >> 62
        if kind == 1:
            found["returns"] += 1
            found["refit"] += record >> 47 & 1
        elif kind == 2:
            found["summaries"] += 1
        elif kind == 3:
            found["echoes"] += 1
            address = record >> 36 & 0xFFF
            if 0x400 <= address <= 0x7FF:
                found["walk_writes" if record >> 49 & 1 else "walk_reads"] += 1
        else:
            raise Broken("%s holds a record of type 0" % path)
    beat_lines = [line.strip() for line in open(beats) if line.strip() and not line.startswith("//")]
    found["beats"] = int(beat_lines[0], 16) if beat_lines else 0
    found["sha256"] = {os.path.basename(name): hashlib.sha256(open(name, "rb").read()).hexdigest()
                       for name in sorted(glob.glob(os.path.join(cases, "workload.*")))}
    return found


def workload(report, activity, log, records, periods, busy, out, facts):
    figures = report["figures"]
    window = figures["workload_ns"]
    histograms = len(log["reported"])
    if records["beats"] != log["loaded"].get("workload.beats.hex") or \
            records["records"] != log["loaded"].get("workload.records.hex"):
        raise Broken("the case files hold %d beats and %d records, but the workload loaded %s" % (
            records["beats"], records["records"], log["loaded"]))
    if histograms != records["summaries"]:
        raise Broken("the workload reported %d histograms and its case expects %d" % (histograms, records["summaries"]))
    period = periods["clk_core"]
    cycles = window / period
    key = busy + ".Q"
    candidates = [name for name in activity if re.fullmatch(re.escape(busy) + r"\$?\w*\.Q", name)]
    if not candidates:
        raise Broken("no activity for the detection input register %s" % busy)
    duty = activity[candidates[0]][1]
    first, last = min(log["sent"]), max(log["reported"])
    steady = last - first
    energy = figures["workload_energy_nj"]
    per_histogram_window = energy / histograms
    per_histogram_steady = figures["power_mw"] * log["largest"] * period * 1e-3
    rows = [["histograms", histograms], ["returns", records["returns"]],
            ["returns found by a refilter window", records["refit"]],
            ["records", records["records"]], ["walk-table writes in the case", records["walk_writes"]],
            ["workload window (core cycles)", int(round(cycles))],
            ["first histogram sent (core cycle)", first], ["last histogram reported (core cycle)", last],
            ["largest core cycles between summaries", log["largest"]],
            ["cycles with a word on the detection datapath (%)", 100.0 * duty],
            ["idle core cycles of the detection datapath (%)", 100.0 * (1 - duty)],
            ["the same between the first histogram and the last record (%)",
             100.0 * (1 - duty * cycles / steady) if steady else 0.0],
            ["energy over the window (nJ)", energy],
            ["energy a histogram, window over histograms (nJ)", per_histogram_window],
            ["energy a histogram, power times cycles per histogram (nJ)", per_histogram_steady]]
    sums = table(["File", "sha256"], [[name, digest] for name, digest in records["sha256"].items()])
    write(out, "workload.rst", "Workload", [
        "The power rests on the ``%s`` run of the testbench on the final netlist, with the activity counted "
        "over its whole window, reset, walk-table clear and configuration included. The detection datapath is "
        "busy in a cycle when ``%s`` holds a word." % (log["test"], busy),
        table(["Figure", "Value"], rows), sums])
    facts.update({"histograms": histograms, "returns": records["returns"], "refit": records["refit"],
                  "busy_pct": 100.0 * duty, "idle_pct": 100.0 * (1 - duty),
                  "idle_steady_pct": 100.0 * (1 - duty * cycles / steady) if steady else 0.0,
                  "window_cycles": cycles, "first": first, "last": last,
                  "energy_nj": energy, "energy_per_histogram_window_nj": per_histogram_window,
                  "energy_per_histogram_steady_nj": per_histogram_steady, "sha256": records["sha256"],
                  "cycles_per_histogram": log["largest"], "beats": records["beats"]})


def main():
    parser = argparse.ArgumentParser(description="Power budget of a signed-off layout")
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--limits", default="signoff/rainfall_hdp.limits.toml", help="limits with power.macro_mw")
    parser.add_argument("--cases", default="tests/cases/t12", help="folder of the workload case")
    parser.add_argument("--busy", default="u_xbar.det_valid", help="register that holds a detection word")
    parser.add_argument("--label", default="", help="name of the run for the tables' heading")
    parser.add_argument("--registers-base", help="register count by unit of the base release")
    parser.add_argument("--registers-out", help="write the register count by unit here, for a later base")
    args = parser.parse_args()
    started = time.time()
    facts = {"run": os.path.abspath(args.run), "def": os.path.abspath(args.def_path), "label": args.label}
    try:
        if not os.path.isdir(args.run):
            raise Broken("missing sign-off run folder: %s" % args.run)
        base = read_register_base(args.registers_base) if args.registers_base else None
        say("reading the sign-off report of %s" % args.run)
        report, periods = read_report(args.run)
        limits = tomllib.load(open(need(args.limits, "limits file"), "rb"))
        macro_mw = limits.get("power", {}).get("macro_mw")
        if not macro_mw:
            raise Broken("%s gives no power.macro_mw" % args.limits)
        say("reading the instance power table")
        instances = read_instances(args.run)
        say("reading the activity (%d instances so far)" % len(instances))
        activity = read_activity(args.run)
        log = read_run_log(args.run)
        records = read_records(args.cases)
        say("reading Liberty")
        cells = read_liberty(liberty_paths(args.run))
        say("reading the DEF %s" % args.def_path)
        components, ports, nets, lengths = read_def(args.def_path)
        say("  %d components, %d pins, %d nets" % (len(components), len(ports), len(nets)))
        netlist = Netlist(components, ports, nets, cells)
        missing = [name for name in instances if name not in components]
        if missing:
            raise Broken("%d instances of the power table are not in the DEF, first %s" % (len(missing), missing[0]))
        clocks = sorted(periods)
        for clock in clocks:
            if clock not in ports:
                raise Broken("the clock %s of the report is no port of the DEF" % clock)
        say("tracing the clock trees of %s" % ", ".join(clocks))
        tree, sinks, into_data = trace_clocks(netlist, clocks)
        if into_data:
            say("  clock reaches %d data pins, first %s.%s" % (len(into_data), *into_data[0][:2]))
        unit_of = name_units(components)
        sinks_of_gate = defaultdict(list)
        for (inst, pin), (clock, parent, depth) in sinks.items():
            for cell in clock_path(tree, parent) if parent else []:
                if kind_of(netlist, cell) == "gate":
                    sinks_of_gate[cell].append(unit_of(inst) or "top")
        say("assigning owners")
        owner, rule = assign_owners(netlist, unit_of, tree, sinks_of_gate)
        os.makedirs(args.out, exist_ok=True)
        power_groups(report, instances, netlist, tree, macro_mw, args.out, facts)
        power_units(instances, netlist, owner, rule, tree, sinks, unit_of, args.out, facts)
        register_units(instances, netlist, owner, base, args.out, facts)
        if args.registers_out:
            with open(args.registers_out, "w") as target:
                target.write("# release %s\n" % (args.label or args.run))
                target.write("# Generated by scripts/power_budget.py --registers-out from the sign-off run %s\n"
                             % os.path.basename(os.path.abspath(args.run)))
                for unit, count in sorted(facts["register_count"].items()):
                    target.write("%s\t%d\n" % (unit, count))
        clock_gating(instances, activity, netlist, tree, sinks, unit_of, report["figures"]["workload_ns"], periods,
                     args.out, facts)
        sram_accesses(instances, activity, netlist, cells, sinks, log, records, report["figures"]["workload_ns"],
                      periods, macro_mw, args.out, facts)
        clock_trees(instances, netlist, tree, sinks, lengths, clocks, args.out, facts)
        workload(report, activity, log, records, periods, args.busy, args.out, facts)
        facts["figures"] = {name: report["figures"][name] for name in POWER_FIGURES}
        with open(os.path.join(args.out, "figures.json"), "w") as target:
            json.dump(facts, target, indent=1, default=str)
        title = "Power budget" + (" of " + args.label if args.label else "")
        write(args.out, "budget.rst", title, [
            "The tables come from the sign-off run ``%s`` and the DEF ``%s``." % (args.run, args.def_path)] +
            [".. include:: %s" % name for name in ("groups.rst", "units.rst", "registers.rst", "clock_gating.rst", "sram.rst",
                                                  "clock_trees.rst", "workload.rst")])
    except Broken as error:
        print("power budget: FAIL: %s" % error, file=sys.stderr)
        return 1
    except (OSError, tomllib.TOMLDecodeError) as error:
        print("power budget: FAIL: %s" % error, file=sys.stderr)
        return 1
    say("power budget written to %s in %.0f s" % (args.out, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
