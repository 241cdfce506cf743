#!/usr/bin/env python3
# Abstract access check

import argparse
import re
import sys

# Axis, facing side of a rectangle and sign of each direction
DIRECTIONS = {"west": (0, 0, -1), "east": (0, 2, 1), "south": (1, 1, -1), "north": (1, 3, 1)}


class Unreadable(Exception):
    pass


# Readers

def tokens_of(path):
    with open(path) as source:
        text = "\n".join(line.split("#", 1)[0] for line in source)
    return re.findall(r'"[^"]*"|\S+', text)


def statement(words, i):
    """Return the words of the statement at i and the index after its semicolon."""
    try:
        end = words.index(";", i)
    except ValueError:
        raise Unreadable("statement '%s' has no ';'" % " ".join(words[i:i + 4]))
    return words[i:end], end + 1


def to_float(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable("%s: '%s' is not a number" % (where, word))


def read_rect(body, dbu, where):
    values = body[1:]
    if len(values) == 6 and values[0] == "MASK":
        values = values[2:]
    if len(values) != 4:
        raise Unreadable("%s: cannot read '%s'" % (where, " ".join(body)))
    x0, y0, x1, y1 = (round(to_float(value, where) * dbu) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_shapes(words, i, dbu, where):
    """Read LAYER and RECT statements up to END; return the shapes and the index after END."""
    shapes = []
    layer = None
    while True:
        if i >= len(words):
            raise Unreadable("%s has no END" % where)
        word = words[i]
        if word == "END":
            return shapes, i + 1
        body, i = statement(words, i)
        if body[0] == "LAYER":
            layer = body[1]
        elif body[0] == "RECT":
            if layer is None:
                raise Unreadable("%s: RECT before any LAYER" % where)
            shapes.append((layer, read_rect(body, dbu, where)))
        else:
            raise Unreadable("%s: cannot read '%s'" % (where, " ".join(body)))


def read_abstract(path):
    words = tokens_of(path)
    dbu = 1000
    macros = []
    i = 0
    while i < len(words):
        word = words[i]
        if word == "UNITS":
            end = words.index("END", i)
            if words[end + 1] != "UNITS":
                raise Unreadable("UNITS has no END UNITS")
            body = words[i + 1:end]
            if "DATABASE" in body:
                dbu = int(to_float(body[body.index("DATABASE") + 2], "UNITS"))
            i = end + 2
        elif word == "MACRO":
            macro, i = read_macro(words, i, dbu)
            macros.append(macro)
        elif word == "END" and i + 1 < len(words) and words[i + 1] == "LIBRARY":
            break
        elif word == "END":
            i += 2
        else:
            _, i = statement(words, i)
    else:
        raise Unreadable("no END LIBRARY, so the file is cut short")
    if len(macros) != 1:
        raise Unreadable("%d macros, where an abstract holds exactly one" % len(macros))
    return macros[0], dbu


def read_macro(words, i, dbu):
    name = words[i + 1]
    macro = {"name": name, "size": None, "pins": [], "obs": []}
    i += 2
    while True:
        if i + 1 >= len(words):
            raise Unreadable("macro %s has no END" % name)
        word = words[i]
        if word == "END" and words[i + 1] == name:
            break
        if word == "PIN":
            pin, i = read_pin(words, i, dbu)
            macro["pins"].append(pin)
        elif word == "OBS":
            shapes, i = read_shapes(words, i + 1, dbu, "OBS of %s" % name)
            macro["obs"].extend(shapes)
        else:
            body, i = statement(words, i)
            if body[0] == "SIZE":
                if len(body) != 4 or body[2] != "BY":
                    raise Unreadable("cannot read '%s'" % " ".join(body))
                macro["size"] = (round(to_float(body[1], "SIZE") * dbu), round(to_float(body[3], "SIZE") * dbu))
            elif body[0] == "ORIGIN" and any(to_float(value, "ORIGIN") != 0 for value in body[1:]):
                raise Unreadable("macro %s has ORIGIN %s, which this check does not handle" % (name, " ".join(body[1:])))
    if macro["size"] is None:
        raise Unreadable("macro %s has no SIZE" % name)
    return macro, i + 2


def read_pin(words, i, dbu):
    name = words[i + 1]
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    i += 2
    while True:
        if i + 1 >= len(words):
            raise Unreadable("pin %s has no END" % name)
        word = words[i]
        if word == "END" and words[i + 1] == name:
            return pin, i + 2
        if word == "PORT":
            shapes, i = read_shapes(words, i + 1, dbu, "pin %s" % name)
            pin["shapes"].extend(shapes)
            continue
        body, i = statement(words, i)
        if body[0] == "USE":
            pin["use"] = body[1]


def read_spacing(path, dbu):
    """Spacing by routing layer, as (wire width, spacing) rows of its spacing table."""
    words = tokens_of(path)
    tables = {}
    i = 0
    while i < len(words):
        if words[i] == "LAYER" and i + 2 < len(words) and words[i + 2] == "TYPE":
            name = words[i + 1]
            end = i + 2
            while not (words[end] == "END" and words[end + 1] == name):
                end += 1
            body = words[i + 2:end]
            rows = []
            for k, word in enumerate(body):
                if word == "SPACING" and k + 2 < len(body) and body[k + 2] == ";":
                    rows.append((0, round(to_float(body[k + 1], name) * dbu)))
                elif word == "SPACINGTABLE" and body[k + 1] == "PARALLELRUNLENGTH":
                    stop = body.index(";", k)
                    table = body[k + 2:stop]
                    first = table.index("WIDTH")
                    columns = first
                    for start in range(first, len(table), columns + 2):
                        row = table[start:start + columns + 2]
                        if row[0] != "WIDTH" or len(row) != columns + 2:
                            raise Unreadable("%s: cannot read the spacing table of %s" % (path, name))
                        rows.append((round(to_float(row[1], name) * dbu), round(to_float(row[2], name) * dbu)))
            if rows:
                tables[name] = sorted(rows)
            i = end + 2
        else:
            i += 1
    return tables


def spacing_for(tables, layer, width):
    if layer not in tables:
        raise Unreadable("the technology LEF gives no spacing for %s" % layer)
    return max(space for least, space in tables[layer] if least <= width)


def read_die(path, dbu):
    """Die polygon of a DEF, read from its header."""
    scale = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                scale = int(match.group(1))
            if line.startswith("DIEAREA"):
                if not line.rstrip().endswith(";"):
                    raise Unreadable("%s: cannot read '%s'" % (path, line.strip()))
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith(("COMPONENTS", "END DESIGN")):
                raise Unreadable("%s has no DIEAREA" % path)
        else:
            raise Unreadable("%s has no DIEAREA" % path)
    if scale is None:
        raise Unreadable("%s has no UNITS before DIEAREA" % path)
    points = [(round(x * dbu / scale), round(y * dbu / scale)) for x, y in points]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise Unreadable("%s gives a die area of %d points" % (path, len(points)))
    return points


# Geometry

def die_edges(points):
    """Edges of the die as (axis, position, low, high, outward side, inside the bounding box)."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    turn = 1 if area > 0 else -1
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            side = "east" if (y1 - y0) * turn > 0 else "west"
            edges.append((0, x0, min(y0, y1), max(y0, y1), side))
        elif y0 == y1 and x0 != x1:
            side = "south" if (x1 - x0) * turn > 0 else "north"
            edges.append((1, y0, min(x0, x1), max(x0, x1), side))
        elif x0 != x1:
            raise Unreadable("the die outline has a slanted edge")
    low = [min(point[axis] for point in points) for axis in (0, 1)]
    high = [max(point[axis] for point in points) for axis in (0, 1)]
    return [edge + (edge[1] not in (low[edge[0]], high[edge[0]]),) for edge in edges]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def way_in(rect, direction, edges, space):
    """Nearest die edge that the strap crosses on one side, its distance, and the corridor between them.

    The corridor is None where the edge ends within the strap's width, at a corner of the outline.
    """
    axis, facing, sign = DIRECTIONS[direction]
    across = (rect[1], rect[3]) if axis == 0 else (rect[0], rect[2])
    end = rect[facing]
    crossing = [edge for edge in edges if edge[0] == axis and edge[2] < across[1] and across[0] < edge[3]
                and (edge[1] - end) * sign >= 0]
    if not crossing:
        return None
    edge = min(crossing, key=lambda edge: abs(edge[1] - end))
    distance = abs(edge[1] - end)
    if edge[2] > across[0] or edge[3] < across[1]:
        return edge, distance, None
    low, high = sorted((edge[1], end))
    if axis == 0:
        return edge, distance, (low, across[0] - space, high, across[1] + space)
    return edge, distance, (across[0] - space, low, across[1] + space, high)


def edge_name(edge, dbu):
    axis, position, _, _, side, inner = edge
    if inner:
        return "notch edge %s=%g facing %s" % ("x" if axis == 0 else "y", position / dbu, side)
    return "%s edge %s=%g" % (side, "x" if axis == 0 else "y", position / dbu)


def show(rect, dbu):
    return " ".join("%g" % (value / dbu) for value in rect)


# Checks

def main():
    parser = argparse.ArgumentParser(description="Check that the supply pins of a block abstract can be reached.")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF with the layer spacing")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline; SIZE otherwise")
    args = parser.parse_args()

    try:
        print("reading %s" % args.lef)
        macro, dbu = read_abstract(args.lef)
        print("reading %s" % args.tech)
        tables = read_spacing(args.tech, dbu)
        if args.def_file:
            print("reading the die area of %s" % args.def_file)
            points = read_die(args.def_file, dbu)
        else:
            width, height = macro["size"]
            points = [(0, 0), (width, 0), (width, height), (0, height)]
        edges = die_edges(points)
        supplies = [pin for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND")]
        if not supplies:
            raise Unreadable("no supply pins (USE POWER or GROUND) in macro %s" % macro["name"])
        for pin in supplies:
            if not pin["shapes"]:
                raise Unreadable("supply pin %s has no shapes" % pin["name"])
            for layer, rect in pin["shapes"]:
                spacing_for(tables, layer, min(rect[2] - rect[0], rect[3] - rect[1]))
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("FAIL abstract check cannot read its inputs: %s" % error)
        print("0 passed, 1 failed")
        return 1

    obs_layers = sorted({layer for layer, _ in macro["obs"]})
    print("macro %s: %d pins, %d OBS rectangles on %s, outline of %d corners"
          % (macro["name"], len(macro["pins"]), len(macro["obs"]), ", ".join(obs_layers) or "no layer", len(points)))
    passed = 0
    failed = 0
    first_blocked = None

    # Follow each supply strap out to the die edge on both sides
    # The nearest edge must give a way in. The far edge must too, unless the strap meets it at a corner
    # of the outline, where a chip strap in line would cross the block.
    counts = {}
    notes = []
    for pin in supplies:
        faults = []
        reached = {}
        for layer, rect in pin["shapes"]:
            horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
            space = spacing_for(tables, layer, min(rect[2] - rect[0], rect[3] - rect[1]))
            where = "%s shape %s on %s" % (pin["name"], show(rect, dbu), layer)
            sides = [way_in(rect, direction, edges, space)
                     for direction in (("west", "east") if horizontal else ("south", "north"))]
            sides = [side for side in sides if side is not None]
            if not sides:
                faults.append("%s meets no die edge" % where)
                continue
            nearest = min(distance for _, distance, _ in sides)
            for edge, distance, corridor in sides:
                name = edge_name(edge, dbu)
                tally = counts.setdefault(name, {}).setdefault(pin["name"], [0, 0])
                tally[1] += 1
                if corridor is None:
                    message = "%s runs into a corner of the %s" % (where, name)
                    if distance == nearest:
                        faults.append(message + ", its nearest edge")
                    else:
                        notes.append(message + ", so it is reached from the other side only")
                    continue
                blockers = [obs for obs_layer, obs in macro["obs"] if obs_layer == layer and overlaps(obs, corridor)]
                if blockers:
                    faults.append("%s is blocked from the %s by OBS %s (corridor %s, spacing %g)"
                                  % (where, name, show(blockers[0], dbu), show(corridor, dbu), space / dbu))
                    continue
                reached[name] = reached.get(name, 0) + 1
                tally[0] += 1
        detail = ", ".join("%d from the %s" % (count, name) for name, count in sorted(reached.items()))
        summary = "%d shape%s, %s" % (len(pin["shapes"]), "" if len(pin["shapes"]) == 1 else "s",
                                      detail or "none reached")
        if faults:
            failed += 1
            first_blocked = first_blocked or faults[0]
            print("FAIL way in of %s: %s" % (pin["name"], summary))
            for fault in faults[:10]:
                print("     %s" % fault)
            if len(faults) > 10:
                print("     ... and %d more" % (len(faults) - 10))
        else:
            passed += 1
            print("ok   way in of %s: %s" % (pin["name"], summary))

    # Look for OBS over pins on their own layer
    faults = []
    shapes = 0
    for pin in macro["pins"]:
        for layer, rect in pin["shapes"]:
            shapes += 1
            for obs_layer, obs in macro["obs"]:
                if obs_layer == layer and overlaps(obs, rect):
                    faults.append("%s shape %s on %s lies under OBS %s" % (pin["name"], show(rect, dbu), layer,
                                                                          show(obs, dbu)))
                    break
    if faults:
        failed += 1
        print("FAIL pins clear of OBS: %d of %d pin shapes under OBS" % (len(faults), shapes))
        for fault in faults[:10]:
            print("     %s" % fault)
        if len(faults) > 10:
            print("     ... and %d more" % (len(faults) - 10))
    else:
        passed += 1
        print("ok   pins clear of OBS: %d pin shapes" % shapes)

    # Print the supply shapes reached per edge, as open of those that face it
    names = [pin["name"] for pin in supplies]
    print("%-32s %s" % ("edge", " ".join("%9s" % name for name in names)))
    for edge in sorted(counts):
        print("%-32s %s" % (edge, " ".join("%9s" % "%d/%d" % tuple(counts[edge].get(name, (0, 0)))
                                          for name in names)))
    for note in notes:
        print("note: %s" % note)
    if first_blocked:
        print("first blocked supply pin: %s" % first_blocked)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
