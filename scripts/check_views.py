#!/usr/bin/env python3
# Hand-off views against each other and the routed layout

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_pins import Unreadable, natural, read_def_pins  # noqa: E402

BLOCK = "rainfall_hdp"
CORNERS = ("slow", "fast")
GROUPS = ("hist", "rec", "irq", "scan")
KINDS = ("in_setup", "in_hold", "out_setup", "out_hold")
SESSION_SECONDS = 900

# A model's port-to-register or register-to-port slack may differ from the flat figure by MODEL_TOLERANCE_NS.
# The models carry the OCV derates in their check tables, leave the clock-to-output arcs underated for the
# wrapper's own derate, and were written without driving cells, so the wrapper's driving cell counts once. With
# ideal edges at the data ports they agreed with the flat analysis within 20 ps. The rest is the port net: the
# driving cell sees a model pin as one lumped capacitance, where the flat analysis sees the routed RC net, and on
# the longest port nets (0.11 to 0.12 pF, rec_ready and scan_in[8]) that moved slack by up to 45 ps either way.
# A driving cell counted twice would add the clock port's 0.1 ns at the slow corner and fail.
MODEL_TOLERANCE_NS = 0.050

# The hand-off SDC names the reference registers that the router's copy of the arrival helper chose, and
# OpenSTA's copy may choose another register equally near the mean, a few ps away.
SDC_TOLERANCE_NS = 0.005

# The simulation netlist leaves out the antenna diodes, so their pins in the SPEF (each a few aF) are dropped.
KNOWN_WARNINGS = [
    re.compile(r"^Warning 1648: .* instance ANTENNA_\d+:DIODE not found\.$"),
    re.compile(r"^Warning 1650: .* net ANTENNA_\d+ not found\.$"),
]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            print("FAIL %s: %s" % (name, summary))
            for fault in faults[:25]:
                print("     %s" % fault)
            if len(faults) > 25:
                print("     ... and %d more" % (len(faults) - 25))
        else:
            self.passed += 1
            print("ok   %s: %s" % (name, summary))
        sys.stdout.flush()


# Readers of the views

def read_lef(path):
    """{pin: (direction, use, [(layer, x0, y0, x1, y1), ...])} of the block's macro."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    try:
        pins = lef_pins(re.sub(r"#[^\n]*", "", text).split())
    except (IndexError, ValueError):
        raise Unreadable("%s ends inside a statement" % path)
    if not pins:
        raise Unreadable("%s has no pins for the macro %s" % (path, BLOCK))
    return pins


def lef_pins(tokens):
    pins = {}
    index = 0
    in_macro = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            in_macro = tokens[index + 1] == BLOCK
            index += 2
        elif in_macro and token == "PIN":
            name = tokens[index + 1]
            index += 2
            direction, use, shapes, layer = None, "SIGNAL", [], None
            while tokens[index] != "END" or tokens[index + 1] != name:
                word = tokens[index]
                if word in ("DIRECTION", "USE"):
                    value = tokens[index + 1].lower()
                    if word == "DIRECTION":
                        direction = value
                    else:
                        use = value.upper()
                    index = tokens.index(";", index) + 1
                elif word == "PORT":
                    index += 1
                    while tokens[index] != "END":
                        if tokens[index] == "LAYER":
                            layer = tokens[index + 1]
                            index = tokens.index(";", index) + 1
                        elif tokens[index] == "RECT":
                            values = tokens[index + 1:tokens.index(";", index)]
                            if values and values[0] == "MASK":
                                values = values[2:]
                            if len(values) != 4 or layer is None:
                                raise Unreadable("pin %s has a RECT that cannot be read" % name)
                            x0, y0, x1, y1 = (float(value) for value in values)
                            shapes.append((layer, round(min(x0, x1), 3), round(min(y0, y1), 3),
                                           round(max(x0, x1), 3), round(max(y0, y1), 3)))
                            index = tokens.index(";", index) + 1
                        elif tokens[index] == "CLASS":
                            index = tokens.index(";", index) + 1
                        else:
                            raise Unreadable("pin %s has a %s shape, which this check does not read" % (name, tokens[index]))
                    index += 1
                else:
                    index = tokens.index(";", index) + 1
            index += 2
            if direction is None:
                raise Unreadable("pin %s has no direction" % name)
            uses = {"SIGNAL": "signal", "CLOCK": "signal", "POWER": "power", "GROUND": "ground"}
            if use not in uses:
                raise Unreadable("pin %s has the use %s" % (name, use))
            pins[name] = (direction, uses[use], sorted(shapes))
        elif in_macro and token == "OBS":
            index = tokens.index("END", index) + 1
        elif in_macro and token == "END" and tokens[index + 1] == BLOCK:
            break
        else:
            index += 1
    return pins


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(text):
    """Nested groups of a Liberty file as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                    position += 1
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise Unreadable("unexpected '%s' after '%s'" % (tokens[position], name))
        return (kind, arguments, attributes, children)

    try:
        top = group("file", [])
    except (ValueError, IndexError):
        raise Unreadable("the Liberty file ends inside a group")
    return top


def read_liberty(path):
    """Signal ports {name: (direction, (msb, lsb) or None)}, supplies {name: pg_type} and faults."""
    try:
        top = parse_liberty(open(path).read())
    except OSError as error:
        raise Unreadable(str(error))
    except Unreadable as error:
        raise Unreadable("%s: %s" % (path, error))
    libraries = [child for child in top[3] if child[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable("%s holds %d libraries" % (path, len(libraries)))
    library = libraries[0]
    types = {child[1][0]: child[2] for child in library[3] if child[0] == "type"}
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [BLOCK]]
    if len(cells) != 1:
        raise Unreadable("%s has no cell %s" % (path, BLOCK))
    ports, supplies, faults = {}, {}, []
    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pg_pin":
            supplies[arguments[0]] = attributes.get("pg_type", "")
        elif kind == "pin":
            ports[arguments[0]] = (attributes.get("direction"), None)
        elif kind == "bus":
            name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                faults.append("bus %s has no type" % name)
                continue
            high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            ports[name] = (attributes.get("direction"), (max(high, low), min(high, low)))
            bits = {child[1][0] for child in children if child[0] == "pin"}
            for bit in range(min(high, low), max(high, low) + 1):
                if "%s[%d]" % (name, bit) not in bits:
                    faults.append("%s[%d] has no pin group" % (name, bit))
    return ports, supplies, faults


def read_netlist(path):
    """Ports {name: (direction, (msb, lsb) or None)} of the block's module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % BLOCK, text, re.M | re.S)
    if not module:
        raise Unreadable("%s has no module %s" % (path, BLOCK))
    names = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, width, listed in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                               module.group(2), re.M):
        bounds = None
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            bounds = (max(high, low), min(high, low))
        for name in listed.split(","):
            ports[name.strip()] = (direction, bounds)
    if sorted(ports) != sorted(names):
        raise Unreadable("the port list of %s does not match its declarations" % path)
    return ports


def buses_of(pins):
    """Bit pins {name[i]: direction} gathered into ports {name: (direction, (msb, lsb) or None)}, and faults."""
    ports, bits, faults = {}, {}, []
    for name, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append((int(match.group(2)), direction))
        else:
            ports[name] = (direction, None)
    for name, members in bits.items():
        indices = sorted(index for index, direction in members)
        if indices != list(range(indices[0], indices[-1] + 1)):
            faults.append("%s has the bits %s, with gaps" % (name, indices))
        directions = {direction for index, direction in members}
        if len(directions) != 1:
            faults.append("the bits of %s have the directions %s" % (name, sorted(directions)))
        ports[name] = (sorted(directions)[0], (indices[-1], indices[0]))
    return ports, faults


def describe(port):
    direction, bounds = port
    return direction + ("" if bounds is None else " [%d:%d]" % bounds)


# Pins and supplies

def compare_ports(views, checks):
    reference_name, reference = views[0]
    faults = []
    for name, ports in views[1:]:
        for port in sorted(set(reference) | set(ports), key=natural):
            if port not in ports:
                faults.append("%s is in the %s but missing from the %s" % (port, reference_name, name))
            elif port not in reference:
                faults.append("%s is in the %s but missing from the %s" % (port, name, reference_name))
            elif ports[port] != reference[port]:
                faults.append("%s is %s in the %s but %s in the %s"
                              % (port, describe(reference[port]), reference_name, describe(ports[port]), name))
    buses = sum(1 for port in reference.values() if port[1] is not None)
    checks.result("pins", faults, "%d ports (%d buses) compared in %s" % (len(reference), buses, ", ".join(name for name, _ in views)))
    return not faults


def compare_shapes(lef_pins, def_pins, checks):
    faults = []
    for name in sorted(set(lef_pins) | set(def_pins), key=natural):
        if name not in lef_pins or name not in def_pins:
            faults.append("%s is only in the %s" % (name, "LEF" if name in lef_pins else "DEF"))
            continue
        lef_shapes, def_shapes = set(lef_pins[name][2]), set(def_pins[name][2])
        for shape in sorted(lef_shapes - def_shapes)[:3]:
            faults.append("%s: LEF shape %s %.3f %.3f %.3f %.3f is not in the DEF" % ((name,) + shape))
        for shape in sorted(def_shapes - lef_shapes)[:3]:
            faults.append("%s: DEF shape %s %.3f %.3f %.3f %.3f is not in the LEF" % ((name,) + shape))
    shapes = sum(len(pin[2]) for pin in def_pins.values())
    straps = sum(len(pin[2]) for pin in def_pins.values() if pin[1] != "signal")
    checks.result("shapes", faults, "%d pin shapes of the routed DEF, %d of them supply straps, compared with the LEF's"
                  % (shapes, straps))


# Timing of the models against the flat netlist

def run_session(name, environment, work):
    log_path = os.path.join(work, name + ".log")
    command = ["sta", "-no_splash", "-threads", "4", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")]
    print("timing: %s" % name)
    sys.stdout.flush()
    if os.path.exists(environment["TIMING_OUT"]):
        os.remove(environment["TIMING_OUT"])
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, env=dict(os.environ, **environment), stdout=log, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, ["%s did not finish: %s" % (name, error)]
    faults = []
    if done.returncode != 0:
        faults.append("%s exited with %d, see %s" % (name, done.returncode, log_path))
    for line in open(log_path):
        line = line.rstrip()
        if line.startswith("Error") or (line.startswith("Warning") and not any(known.match(line) for known in KNOWN_WARNINGS)):
            faults.append("%s: %s" % (name, line))
    slacks, latencies, ended = {}, {}, False
    try:
        lines = open(environment["TIMING_OUT"]).read().splitlines()
    except OSError:
        lines = []
    for line in lines:
        words = line.split()
        known = len(words) in (4, 5) and words[0] == "slack" and words[1] in GROUPS and words[2] in KINDS
        if known and words[3:] == ["none"]:
            slacks[(words[1], words[2])] = None
        elif known and len(words) == 5 and re.match(r"^-?\d+\.\d+$", words[3]):
            slacks[(words[1], words[2])] = (float(words[3]), words[4])
        elif words[:1] == ["latency"] and len(words) == 4:
            latencies[words[1]] = (float(words[2]), float(words[3]))
        elif words == ["end"]:
            ended = True
        else:
            faults.append("%s: cannot read the result line '%s'" % (name, line))
    if not ended or len(slacks) != len(GROUPS) * len(KINDS):
        faults.append("%s wrote no complete result, see %s" % (name, log_path))
    return (slacks, latencies), faults


def write_wrapper(netlist_ports, path):
    order = sorted(netlist_ports, key=natural)
    lines = ["module %s_wrapper (%s);" % (BLOCK, ", ".join(order))]
    for name in order:
        direction, bounds = netlist_ports[name]
        lines.append("  %s %s%s;" % (direction, "" if bounds is None else "[%d:%d] " % bounds, name))
    lines.append("  %s u_block (%s);" % (BLOCK, ", ".join(".%s(%s)" % (name, name) for name in order)))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


BUDGET = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (-clock \[get_clocks \{\S+\}\]) -(min|max) -add_delay "
                    r"-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def model_constraints(sdc_path, latencies, model_path):
    """The hand-off SDC with each budget moved from its reference register to the clock edge at the port."""
    faults, lines, moved = [], [], 0
    for line in open(sdc_path).read().splitlines():
        match = BUDGET.match(line)
        if match:
            command, delay, clock, side, pin, rest = match.groups()
            early, late = latencies[pin]
            latency = early if side == "min" else late
            delay = float(delay) + latency if command == "set_input_delay" else float(delay) - latency
            line = "%s %.6f %s -%s -add_delay %s" % (command, delay, clock, side, rest)
            moved += 1
        elif re.match(r"^current_design ", line):
            line = "current_design %s_wrapper" % BLOCK
        elif re.search(r"get_pins|get_cells|get_nets|reference_pin", line):
            faults.append("the model constraints cannot take the line '%s'" % line[:100])
        lines.append(line)
    if moved == 0:
        faults.append("%s has no port budget with a reference register" % sdc_path)
    open(model_path, "w").write("\n".join(lines) + "\n")
    return moved, faults


def references_of(sdc_path):
    names = set()
    for line in open(sdc_path):
        match = BUDGET.match(line.rstrip())
        if match:
            names.add(match.group(5))
    return sorted(names)


def compare_slacks(name, reference, other, tolerance, checks, table):
    faults = []
    worst = 0.0
    for group in GROUPS:
        for kind in KINDS:
            flat, seen = reference.get((group, kind)), other.get((group, kind))
            if flat is None and seen is None:
                if table:
                    print("     %-5s %-9s %10s %10s %8s" % (group, kind, "no path", "no path", ""))
                continue
            if flat is None or seen is None:
                faults.append("%s %s: a path in only one of the two (%s, %s)" % (group, kind, flat, seen))
                continue
            difference = seen[0] - flat[0]
            worst = difference if abs(difference) > abs(worst) else worst
            if table:
                print("     %-5s %-9s %10.4f %10.4f %+8.4f  %s" % (group, kind, flat[0], seen[0], difference, flat[1]))
            if abs(difference) > tolerance:
                faults.append("%s %s: %.4f ns against %.4f ns flat, %+.4f ns, over the %.3f ns tolerance"
                              % (group, kind, seen[0], flat[0], difference, tolerance))
    checks.result(name, faults, "largest difference %+.4f ns, tolerance %.3f ns" % (worst, tolerance))


def check_timing(args, netlist_ports, checks):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, "%s_wrapper.v" % BLOCK)
    write_wrapper(netlist_ports, wrapper)
    print("note: each hand-off SDC must give the flat figures of its mode's own constraints, and each model is read in a")
    print("      one-instance wrapper with the hand-off SDC of the first mode at its corner, whose port budgets")
    print("      move from their reference register to the clock edge at the port by that register's flat clock arrival.")
    print("      The wrapper keeps the driving cell, load, uncertainty and derates. The models were written without")
    print("      driving cells, their check tables hold the OCV derates, and their clock-to-output arcs take the wrapper's.")
    print("note: a model's slack may differ from the flat figure by %.3f ns. With ideal edges at the data ports the two"
          % MODEL_TOLERANCE_NS)
    print("      agreed within 20 ps; the rest comes from the driving cell, which sees a model pin as one lumped")
    print("      capacitance but the routed RC net in the flat analysis, up to 45 ps on the longest port nets.")
    cell_libs = dict(value.split("=", 1) for value in args.cell_lib)
    modes = [value.split("=", 1) for value in args.mode_sdc]
    views = lambda name: os.path.join(args.views, name)
    for corner in CORNERS:
        libs = " ".join([cell_libs[corner]] + args.macro_lib)
        flat = {"TIMING_LIBS": libs, "TIMING_NETLIST": views("%s.v" % BLOCK), "TIMING_TOP": BLOCK,
                "TIMING_SPEF": views("%s_%s.spef" % (BLOCK, corner))}
        figures = {}
        for mode, mode_sdc in modes:
            name = "%s_%s" % (mode, corner)

            # Flat figures of the mode
            result, faults = run_session("flat_" + name, dict(flat, TIMING_SDC=mode_sdc,
                                         TIMING_OUT=os.path.join(work, "flat_%s.txt" % name)), work)
            if faults:
                checks.result("flat %s %s" % (mode, corner), faults, "the flat analysis with %s did not run" % mode_sdc)
                continue
            flat_slacks = result[0]

            # Flat figures of the hand-off SDC, and its reference arrivals
            handoff_sdc = views("%s_%s.sdc" % (BLOCK, name))
            if not os.path.isfile(handoff_sdc):
                checks.result("sdc %s %s" % (mode, corner), ["%s is missing" % handoff_sdc], "no hand-off SDC")
                continue
            references = os.path.join(work, "references_%s.txt" % name)
            open(references, "w").write("\n".join(references_of(handoff_sdc)) + "\n")
            result, faults = run_session("handoff_sdc_" + name, dict(flat, TIMING_SDC=handoff_sdc, TIMING_REFERENCES=references,
                                         TIMING_OUT=os.path.join(work, "handoff_sdc_%s.txt" % name)), work)
            if faults:
                checks.result("sdc %s %s" % (mode, corner), faults, "the flat analysis with the hand-off SDC did not run")
                continue
            for pin, (early, late) in sorted(result[1].items()):
                print("     reference %s: %.4f ns early, %.4f ns late" % (pin, early, late))
            compare_slacks("sdc %s %s" % (mode, corner), flat_slacks, result[0], SDC_TOLERANCE_NS, checks, False)
            figures[mode] = (flat_slacks, result[1], handoff_sdc)

        # Model figures in the wrapper, against the first mode
        mode = modes[0][0]
        if mode not in figures:
            checks.result("model %s" % corner, ["no flat figures of the %s mode" % mode], "the model is not compared")
            continue
        flat_slacks, latencies, handoff_sdc = figures[mode]
        model_sdc = os.path.join(work, "model_%s.sdc" % corner)
        moved, faults = model_constraints(handoff_sdc, latencies, model_sdc)
        if faults:
            checks.result("model %s" % corner, faults, "no model constraints")
            continue
        print("     %d port budgets of the %s mode moved to the clock edge in %s" % (moved, mode, model_sdc))
        model = {"TIMING_LIBS": " ".join([cell_libs[corner]] + args.macro_lib + [views("%s_%s.lib" % (BLOCK, corner))]),
                 "TIMING_NETLIST": wrapper, "TIMING_TOP": "%s_wrapper" % BLOCK, "TIMING_SDC": model_sdc,
                 "TIMING_OUT": os.path.join(work, "model_%s.txt" % corner)}
        result, faults = run_session("model_%s" % corner, model, work)
        if faults:
            checks.result("model %s" % corner, faults, "the model analysis did not run")
            continue
        print("     %-5s %-9s %10s %10s %8s  %s" % ("group", "kind", "flat", "model", "diff", "worst port (flat)"))
        compare_slacks("model %s" % corner, flat_slacks, result[0], MODEL_TOLERANCE_NS, checks, True)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the routed DEF.")
    parser.add_argument("--views", required=True, help="folder of the hand-off files")
    parser.add_argument("--cell-lib", action="append", required=True, help="CORNER=cell Liberty of that corner")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro, every corner")
    parser.add_argument("--mode-sdc", action="append", required=True,
                        help="MODE=constraints of a mode, whose hand-off SDC must time alike; the first one times the models")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    args = parser.parse_args()
    if sorted(value.split("=", 1)[0] for value in args.cell_lib) != sorted(CORNERS):
        parser.error("give --cell-lib once for each of the corners %s" % ", ".join(CORNERS))
    checks = Checks()
    path = lambda name: os.path.join(args.views, name)

    # Read every view
    print("views: reading %s" % args.views)
    try:
        lef = read_lef(path("%s.lef" % BLOCK))
        outline, layout = read_def_pins(path("6_final.def"))
        netlist = read_netlist(path("%s.v" % BLOCK))
        supply_netlist = read_netlist(path("%s_pg.v" % BLOCK))
        liberty = {corner: read_liberty(path("%s_%s.lib" % (BLOCK, corner))) for corner in CORNERS}
    except Unreadable as error:
        print("FAIL views: cannot read the views: %s" % error)
        print("0 passed, 1 failed")
        return 1

    # Compare the signal ports
    lef_ports, lef_faults = buses_of({name: pin[0] for name, pin in lef.items() if pin[1] == "signal"})
    def_ports, def_faults = buses_of({name: pin[0] for name, pin in layout.items() if pin[1] == "signal"})
    supplies = {name: pin[1] for name, pin in lef.items() if pin[1] != "signal"}
    views = [("LEF", lef_ports), ("routed DEF", def_ports), ("netlist", netlist),
             ("supply netlist", {name: port for name, port in supply_netlist.items() if name not in supplies})]
    bus_faults = lef_faults + def_faults
    for corner in CORNERS:
        ports, pg_pins, faults = liberty[corner]
        views.append(("%s Liberty" % corner, ports))
        bus_faults += ["%s Liberty: %s" % (corner, fault) for fault in faults]
    same = compare_ports(views, checks)
    if bus_faults:
        checks.result("buses", bus_faults, "bus bits are missing or mixed")
        same = False

    # Compare the supplies
    # The supply netlist alone carries VDD and VSS as ports; the Liberty models name them as pg_pins.
    faults = []
    kinds = {"power": "primary_power", "ground": "primary_ground"}
    if not supplies:
        faults.append("the LEF has no supply pin")
    for name, use in sorted(supplies.items()):
        if supply_netlist.get(name) != ("inout", None):
            faults.append("%s is %s in the supply netlist" % (name, describe(supply_netlist[name]) if name in supply_netlist else "missing"))
        if name in netlist:
            faults.append("%s is a port of the simulation netlist" % name)
        if layout.get(name, (None, None))[1] != use:
            faults.append("%s is not a %s pin of the routed DEF" % (name, use))
        for corner in CORNERS:
            if liberty[corner][1].get(name) != kinds[use]:
                faults.append("%s is not a %s pg_pin of the %s Liberty" % (name, kinds[use], corner))
    for corner in CORNERS:
        faults += ["%s is a pg_pin of the %s Liberty but no supply pin of the LEF" % (name, corner)
                   for name in sorted(set(liberty[corner][1]) - set(supplies))]
    checks.result("supplies", faults, "%s compared in the LEF, the DEF, both Liberty models (pg_pin) and the supply netlist, which alone has them as ports"
                  % ", ".join(sorted(supplies)))

    # Compare the pin shapes
    compare_shapes(lef, layout, checks)

    # Compare the timing
    if same:
        check_timing(args, netlist, checks)
    else:
        checks.result("timing", ["the ports differ between the views"], "the timing models are not compared")

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
