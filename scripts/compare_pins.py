#!/usr/bin/env python3
# Pin comparison of the two outlines

import argparse
import re
import sys

TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_pins(path):
    """Die box, database units and every pin's shapes in absolute coordinates."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable("%s has no units, die area or pin section" % path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    rows = sorted(set(int(y) / scale for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)))
    if len(rows) < 2:
        raise Unreadable("%s has fewer than two rows" % path)
    core_top = rows[-1] + (rows[-1] - rows[-2])
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                raise Unreadable("cannot read the pin entry '%s'" % entry.strip()[:60])
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", port)
            if layers and not place:
                raise Unreadable("pin %s has a shape without a place" % name.group(1))
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                turn = TURNS[place.group(3)]
                px, py = int(place.group(1)), int(place.group(2))
                a = turn(x0, y0)
                b = turn(x1, y1)
                shapes.append((layer, round((px + min(a[0], b[0])) / scale, 3), round((py + min(a[1], b[1])) / scale, 3),
                               round((px + max(a[0], b[0])) / scale, 3), round((py + max(a[1], b[1])) / scale, 3)))
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        raise Unreadable("%s has no pins" % path)
    return points, core_top, pins


def edge_of(shapes, right, top):
    """The die edge that a pin's first shape touches."""
    layer, x0, y0, x1, y1 = shapes[0]
    if x0 <= 0.0:
        return "west"
    if x1 >= right:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= top:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of outline A and outline B.")
    parser.add_argument("--a", required=True, help="DEF of outline a")
    parser.add_argument("--b", required=True, help="DEF of outline b")
    parser.add_argument("--report", help="pin table of outline a to write")
    args = parser.parse_args()

    try:
        print("reading %s" % args.a)
        die_a, core_top_a, pins_a = read_pins(args.a)
        print("reading %s" % args.b)
        die_b, core_top_b, pins_b = read_pins(args.b)
    except Unreadable as error:
        print("FAIL pin comparison cannot read its inputs: %s" % error)
        print("0 passed, 1 failed")
        return 1

    right = max(x for x, y in die_a)
    top_a = max(y for x, y in die_a)
    top_b = max(y for x, y in die_b)
    band = round(top_a - top_b, 3)
    passed = 0
    failed = 0

    # Report each result
    def result(name, faults, summary):
        nonlocal passed, failed
        if faults:
            failed += 1
            print("FAIL %s: %s" % (name, summary))
            for fault in faults[:20]:
                print("     %s" % fault)
        else:
            passed += 1
            print("ok   %s: %s" % (name, summary))

    # Compare the outlines
    faults = []
    if max(x for x, y in die_b) != right:
        faults.append("widths differ: %.3f and %.3f um" % (right, max(x for x, y in die_b)))
    if band <= 0:
        faults.append("outline b is not lower than outline a")
    result("outline", faults, "band of %.3f um" % band)

    # Compare the signal pins edge by edge
    signal_a = {name: shapes for name, (use, shapes) in pins_a.items() if use not in ("POWER", "GROUND")}
    signal_b = {name: shapes for name, (use, shapes) in pins_b.items() if use not in ("POWER", "GROUND")}
    faults = [("%s is only in outline a" % name) for name in sorted(set(signal_a) - set(signal_b))]
    faults += [("%s is only in outline b" % name) for name in sorted(set(signal_b) - set(signal_a))]
    counts = {"west": 0, "south": 0, "east": 0, "north": 0, "inside": 0}
    table = []
    for name in sorted(set(signal_a) & set(signal_b)):
        edge = edge_of(signal_a[name], right, top_a)
        counts[edge] += 1
        table.append((edge, signal_a[name][0][1], signal_a[name][0][2], name, signal_a[name][0][0]))
        if edge == "inside":
            faults.append("%s lies on no edge in outline a" % name)
        elif edge == "north":
            moved = [(layer, x0, round(y0 - band, 3), x1, round(y1 - band, 3)) for layer, x0, y0, x1, y1 in signal_a[name]]
            if moved != signal_b[name]:
                faults.append("%s does not move down by the band: %s in a, %s in b" % (name, signal_a[name][0], signal_b[name][0]))
        elif signal_a[name] != signal_b[name]:
            faults.append("%s on the %s edge moved: %s in a, %s in b" % (name, edge, signal_a[name][0], signal_b[name][0]))
    result("signal pins", faults, "%d west, %d south, %d east unchanged; %d north moved down by the band"
           % (counts["west"], counts["south"], counts["east"], counts["north"]))

    # Compare the supply straps below the band
    supply_a = {(name, shape) for name, (use, shapes) in pins_a.items() if use in ("POWER", "GROUND") for shape in shapes}
    supply_b = {(name, shape) for name, (use, shapes) in pins_b.items() if use in ("POWER", "GROUND") for shape in shapes}
    # Straps end at the core boundary, so those that lie wholly within outline b's core must stay
    kept = {(name, shape) for name, shape in supply_a if shape[4] <= core_top_b + 0.001}
    faults = ["%s %s of outline a is missing in b" % (name, shape) for name, shape in sorted(kept - supply_b)]
    faults += ["%s %s of outline b is not in a" % (name, shape) for name, shape in sorted(supply_b - supply_a)]
    on_edge = [(name, shape) for name, shape in supply_a | supply_b if shape[1] <= 0.0 or shape[3] >= right]
    faults += ["%s %s touches a die edge" % (name, shape) for name, shape in sorted(on_edge)]
    result("supply straps", faults, "%d shapes below the band kept of %d in outline a" % (len(kept & supply_b), len(supply_a)))

    # Write the pin table of outline a
    if args.report:
        with open(args.report, "w") as out:
            out.write("edge,order,x_um,y_um,pin,layer\n")
            for edge in ("north", "east", "south", "west"):
                along = sorted((row for row in table if row[0] == edge), key=lambda row: row[2] if edge in ("east", "west") else row[1])
                for order, row in enumerate(along):
                    out.write("%s,%d,%.3f,%.3f,%s,%s\n" % (edge, order, row[1], row[2], row[3], row[4]))
        print("pin table of outline a in %s" % args.report)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
