#!/usr/bin/env python3
# Pin table of a routed DEF

import argparse
import csv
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
USES = {"SIGNAL": "signal", "CLOCK": "signal", "POWER": "power", "GROUND": "ground"}


class Unreadable(Exception):
    pass


def natural(name):
    """Sort key that puts hist_data[2] before hist_data[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_def_pins(path):
    """Die outline in um and {pin: (direction, use, [(layer, x0, y0, x1, y1), ...])} from a DEF."""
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
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4:
        raise Unreadable("%s has a die area of %d points" % (path, len(outline)))

    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", entry)
        if not head:
            raise Unreadable("cannot read the pin entry '%s'" % entry.strip()[:60])
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if not direction or (use and use.group(1) not in USES):
            raise Unreadable("pin %s has no direction or an unknown use" % name)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+ (POLYGON|VIA) ", port):
                raise Unreadable("pin %s has a polygon or via shape, which this table does not read" % name)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", port)
            if layers and not place:
                raise Unreadable("pin %s has a shape without a place" % name)
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                turn = TURNS[place.group(3)]
                px, py = int(place.group(1)), int(place.group(2))
                a = turn(x0, y0)
                b = turn(x1, y1)
                shapes.append((layer, round((px + min(a[0], b[0])) / scale, 3), round((py + min(a[1], b[1])) / scale, 3),
                               round((px + max(a[0], b[0])) / scale, 3), round((py + max(a[1], b[1])) / scale, 3)))
        if not shapes:
            raise Unreadable("pin %s has no shape" % name)
        pins[name] = (direction.group(1).lower(), USES[use.group(1)] if use else "signal", sorted(shapes))
    if not pins:
        raise Unreadable("%s has no pins" % path)
    return outline, pins


def inside(outline, x, y):
    """Whether a point lies inside the die polygon (even-odd rule)."""
    result = False
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def edge_of(outline, shape):
    """The die edge that a shape touches, named by the side the block faces there, or core."""
    layer, x0, y0, x1, y1 = shape
    step = 0.01
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and x0 <= ax <= x1 and max(y0, min(ay, by)) < min(y1, max(ay, by)):
            middle = (max(y0, min(ay, by)) + min(y1, max(ay, by))) / 2
            return "west" if inside(outline, ax + step, middle) else "east"
        if ay == by and y0 <= ay <= y1 and max(x0, min(ax, bx)) < min(x1, max(ax, bx)):
            middle = (max(x0, min(ax, bx)) + min(x1, max(ax, bx))) / 2
            return "south" if inside(outline, middle, ay + step) else "north"
    return "core"


def write_table(outline, pins, path):
    order = {"signal": 0, "power": 1, "ground": 2}
    with open(path, "w", newline="") as out:
        table = csv.writer(out, lineterminator="\n")
        table.writerow(["pin", "direction", "use", "edge", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
        for name in sorted(pins, key=lambda name: (order[pins[name][1]], natural(name))):
            direction, use, shapes = pins[name]
            for shape in shapes:
                table.writerow([name, direction, use, edge_of(outline, shape), shape[0]] + ["%.3f" % value for value in shape[1:]])


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF.")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("table", help="CSV to write")
    args = parser.parse_args()

    print("pins: reading %s" % args.def_path)
    try:
        outline, pins = read_def_pins(args.def_path)
    except Unreadable as error:
        print("pins: cannot read the DEF: %s" % error)
        return 1
    write_table(outline, pins, args.table)
    shapes = sum(len(shapes) for direction, use, shapes in pins.values())
    edges = {}
    for direction, use, shapes_of_pin in pins.values():
        for shape in shapes_of_pin:
            edges[edge_of(outline, shape)] = edges.get(edge_of(outline, shape), 0) + 1
    print("pins: %d pins, %d shapes (%s) in %s" % (len(pins), shapes,
          ", ".join("%d %s" % (edges[edge], edge) for edge in sorted(edges)), args.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
