#!/usr/bin/env python3
"""Cell count by unit"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = None if header.group(1) == "design hierarchy" else header.group(1)
            if name:
                modules[name] = {"cells": None, "area": None, "children": {}}
            continue
        if name is None:
            continue
        cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        child = re.match(r"\s+(\d+)\s+-   (\S+)$", line)
        if cells:
            modules[name]["cells"] = int(cells.group(1))
            modules[name]["area"] = float(cells.group(2))
        elif child:
            modules[name]["children"][child.group(2)] = int(child.group(1))
    for name, module in modules.items():
        if module["cells"] is None:
            fail(f"no cell count for module {name}")
    return modules


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_cells.py REPORT TOP")
    modules = read_report(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        fail(f"top module {top} is not in the report")

    # Walk the hierarchy and add up each unit, variants together
    count = defaultdict(int)
    instances = defaultdict(int)
    area = defaultdict(float)

    def walk(name, copies):
        if name not in modules:
            fail(f"module {name} is used but has no section")
        unit = name.split("$")[0]
        instances[unit] += copies
        count[unit] += copies * modules[name]["cells"]
        area[unit] += copies * modules[name]["area"]
        for child, number in modules[name]["children"].items():
            walk(child, copies * number)

    walk(top, 1)

    print(f"{'unit':24} {'instances':>9} {'cells':>8} {'area_um2':>12}")
    for unit in sorted(count, key=lambda u: (u != top, -count[u])):
        print(f"{unit:24} {instances[unit]:9d} {count[unit]:8d} {area[unit]:12.1f}")
    print(f"{'total':24} {'':9} {sum(count.values()):8d} {sum(area.values()):12.1f}")


if __name__ == "__main__":
    main()
