#!/usr/bin/env python3
# Clock path depth of a layout

import argparse
import os
import sys
from collections import Counter, defaultdict

from power_budget import (Broken, Netlist, clock_path, divergence, kind_of, liberty_paths, read_def, read_liberty,
                          read_report, say, table, trace_clocks, write)


def apart(first, second):
    common = 0
    while common < min(len(first), len(second)) and first[common] == second[common]:
        common += 1
    return len(first) + len(second) - 2 * common, common


def widest(tree, registers):
    # the two deepest branches below each tree cell, so that every register pair is weighed once
    below = defaultdict(list)
    for inst, (clock, parent, depth) in registers.items():
        below[parent].append((depth, inst))
    order = []
    stack = [None]
    children = defaultdict(list)
    for inst, data in tree.items():
        children[data[1]].append(inst)
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(children[node])
    deepest = {}
    best = (0, None, None)
    for node in reversed(order):
        branches = sorted([deepest[child] for child in children[node] if child in deepest] + below[node], reverse=True)
        if not branches:
            continue
        deepest[node] = branches[0]
        if len(branches) > 1:
            level = tree[node][2] if node else 0
            cells = branches[0][0] + branches[1][0] - 2 * level
            if cells > best[0]:
                best = (cells, branches[1][1], branches[0][1])
    return best


def makeup(netlist, path):
    kinds = Counter("gate" if kind_of(netlist, cell) == "gate" else "inverter"
                    if "inv" in netlist.components[cell][0] else "buffer" for cell in path)
    return ", ".join("%d %s%s" % (kinds[kind], kind, "s" if kinds[kind] > 1 else "")
                     for kind in ("buffer", "inverter", "gate") if kinds[kind])


def readings(netlist, tree, sinks, clocks):
    registers = {inst: data for (inst, pin), data in sinks.items() if kind_of(netlist, inst) == "register"}
    paths = {inst: clock_path(tree, data[1]) if data[1] else [] for inst, data in registers.items()}
    rows = []
    facts = {}
    for clock in clocks:
        own = {inst: data for inst, data in registers.items() if data[0] == clock}
        if not own:
            raise Broken("the clock %s reaches no register" % clock)
        depths = {inst: len(paths[inst]) for inst in own}
        low, high = min(depths.values()), max(depths.values())
        gates = Counter()
        for inst in own:
            gates[(sum(1 for cell in paths[inst] if kind_of(netlist, cell) == "gate"), depths[inst])] += 1
        facts[clock] = {"low": low, "high": high, "gates": gates}

        # shallowest against deepest
        spread = Counter()
        example = {}
        for shallow in sorted(inst for inst in own if depths[inst] == low):
            for deep in sorted(inst for inst in own if depths[inst] == high):
                cells, common = apart(paths[shallow], paths[deep])
                spread[cells] += 1
                example.setdefault(cells, (shallow, deep, common))
        for cells in sorted(spread):
            shallow, deep, common = example[cells]
            rows.append([clock, "shallowest against deepest", cells, spread[cells], shallow, low, deep, high, common])

        # any two registers
        cells, first, second = widest({inst: data for inst, data in tree.items() if data[0] == clock}, own)
        common = apart(paths[first], paths[second])[1]
        rows.append([clock, "any two registers", cells, 1, first, depths[first], second, depths[second], common])

    same, crossing = divergence(netlist, tree, sinks)
    for clock in clocks:
        if clock in same:
            cells, launch, capture, common, launch_depth, capture_depth = same[clock]
            rows.append([clock, "joined by a data path", cells, 1, launch, launch_depth, capture, capture_depth,
                         common])
        if clock in crossing:
            cells, launch, capture, launch_depth, capture_depth = crossing[clock]
            rows.append([clock, "data path to the other clock", cells, 1, launch, launch_depth, capture,
                         capture_depth, 0])
    for row in rows:
        row.insert(6, makeup(netlist, paths[row[4]]))
        row.append(makeup(netlist, paths[row[7]]))
    return rows, facts


def main():
    parser = argparse.ArgumentParser(description="Clock path depth of a layout")
    parser.add_argument("--run", required=True, help="sign-off run folder, for its clocks and Liberty")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="DEF of a step, once each")
    parser.add_argument("--out", required=True, help="folder for clock_paths.rst")
    parser.add_argument("--label", default="", help="name of the layout for the heading")
    args = parser.parse_args()
    try:
        if not os.path.isdir(args.run):
            raise Broken("missing sign-off run folder: %s" % args.run)
        report, periods = read_report(args.run)
        clocks = sorted(periods)
        say("reading Liberty")
        cells = read_liberty(liberty_paths(args.run))
        parts = []
        for path in args.defs:
            say("reading the DEF %s" % path)
            components, ports, nets, lengths = read_def(path)
            netlist = Netlist(components, ports, nets, cells)
            for clock in clocks:
                if clock not in ports:
                    raise Broken("the clock %s is no port of %s" % (clock, path))
            tree, sinks, into_data = trace_clocks(netlist, clocks)
            say("  %d clock cells, %d clock pins" % (len(tree), len(sinks)))
            rows, facts = readings(netlist, tree, sinks, clocks)
            for row in rows:
                say("  %s %s: %d cells (%s, %s)" % (row[0], row[1], row[2], row[4], row[7]))
            parts.append("``%s``" % path)
            parts.append(table(["Clock", "Pair", "Cells apart", "Pairs", "First register", "Cells", "Made of",
                                "Second register", "Cells", "Shared", "Made of"], rows))
            parts.append(table(["Clock", "Gates on the path", "Cells from the port", "Registers"],
                               [[clock, gates, depth, count] for clock in clocks
                                for (gates, depth), count in sorted(facts[clock]["gates"].items())]))
        os.makedirs(args.out, exist_ok=True)
        title = "Clock path depth" + (" of " + args.label if args.label else "")
        write(args.out, "clock_paths.rst", title, [
            "Cells apart counts the cells that lie on one of the two clock paths but not on both. Registers on "
            "different clocks share no cell."] + parts)
    except Broken as error:
        print("clock paths: FAIL: %s" % error, file=sys.stderr)
        return 1
    except OSError as error:
        print("clock paths: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
