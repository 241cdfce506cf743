#!/usr/bin/env python3
"""Obstructions of the block abstract cut back to the die outline"""

import os
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^(\s*)LAYER\s+(\S+)\s*;\s*$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
PATH = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(.*)$")
TURNED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | TURNED
TECH_LEF = "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"


def fail(message):
    print(f"lef_outline: {message}", file=sys.stderr)
    sys.exit(1)


def slabs(points):
    """Cut a rectilinear polygon into rectangles, one band of y at a time."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    ys = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        xs = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        for left, right in zip(xs[0::2], xs[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def to_units(values, dbu):
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Technology

def read_tech(path, dbu):
    """Wire width and spacing rows of each routing layer, and the routing layers and shapes of each via."""
    try:
        text = "\n".join(line.split("#", 1)[0] for line in open(path))
    except OSError as error:
        fail(f"cannot read the technology LEF: {error}")
    widths = {}
    spacing = {}
    for name, body in re.findall(r"\bLAYER\s+(\S+)\s+(TYPE\s.*?)\bEND\s+\1\b", text, re.S):
        if not re.match(r"TYPE\s+ROUTING\b", body):
            continue
        width = re.search(r"(?:^|\s)WIDTH\s+([\d.]+)\s*;", body)
        if width:
            widths[name] = round(float(width.group(1)) * dbu)
        rows = [(0, round(float(value) * dbu)) for value in re.findall(r"\bSPACING\s+([\d.]+)\s*;", body)]
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*?)\s*((?:WIDTH\s[^;]*)?);", body)
        if table:
            columns = len(table.group(1).split())
            for row in re.findall(r"WIDTH\s+((?:[\d.]+\s*)+)", table.group(2)):
                values = [float(value) for value in row.split()]
                if len(values) != columns + 1:
                    fail(f"{path}: cannot read the spacing table of {name}")
                rows.append((round(values[0] * dbu), round(values[1] * dbu)))
        if rows:
            spacing[name] = rows
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        shapes = {}
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            for values in re.findall(r"RECT\s+([^;]*);", rects):
                shapes.setdefault(layer, []).append(to_units(values.split(), dbu))
        vias[name] = {layer: bounding(rects) for layer, rects in shapes.items() if layer in widths}
    return widths, spacing, vias


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


# Layout

def read_def_via(words, scale, dbu, widths):
    """Routing-layer shapes of one via of the DEF's VIAS section."""
    def units(value):
        return round(int(value) * dbu / scale)

    shapes = {}
    if "VIARULE" in words:
        def values(key, count):
            if key not in words:
                return [0] * count
            start = words.index(key) + 1
            return [units(value) for value in words[start:start + count]]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        below_x, below_y, above_x, above_y = values("ENCLOSURE", 4)
        rows, columns = [int(value) for value in words[words.index("ROWCOL") + 1:][:2]] if "ROWCOL" in words else (1, 1)
        shift = sum(abs(value) for value in values("ORIGIN", 2) + values("OFFSET", 4))
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        bottom, _, top = words[words.index("LAYERS") + 1:][:3]
        for layer, (enclose_x, enclose_y) in ((bottom, (below_x, below_y)), (top, (above_x, above_y))):
            half_x = array_x // 2 + enclose_x + shift
            half_y = array_y // 2 + enclose_y + shift
            shapes[layer] = (-half_x, -half_y, half_x, half_y)
    else:
        for kind, layer, text in re.findall(r"\+\s*(RECT|POLYGON)\s+(\S+)((?:\s*\([^)]*\))+)", " ".join(words)):
            points = [(units(x), units(y)) for x, y, _ in POINT.findall(text)]
            rect = (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))
            shapes[layer] = bounding([shapes[layer], rect]) if layer in shapes else rect
    return {layer: rect for layer, rect in shapes.items() if layer in widths}


def path_shapes(text, special, scale, dbu, widths, vias, targets):
    """Shapes on the target layers of one DEF routing path."""
    words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    layer = words[0]
    k = 1
    width = widths.get(layer)
    if special:
        width = round(int(words[1]) * dbu / scale)
        k = 2
    shapes = []
    last = None
    virtual = False
    while k < len(words):
        word = words[k]
        if word == "+":
            k += 3
        elif word == "MASK":
            k += 2
        elif word == "VIRTUAL":
            virtual = True
            k += 1
        elif word == "(":
            close = words.index(")", k)
            values = words[k + 1:close]
            x = last[0] if values[0] == "*" else round(int(values[0]) * dbu / scale)
            y = last[1] if values[1] == "*" else round(int(values[1]) * dbu / scale)
            extension = round(int(values[2]) * dbu / scale) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None and not virtual and layer in targets and width:
                shapes.append((layer, wire(last, point, width)))
            virtual = False
            last = point
            k = close + 1
        elif word == "RECT":
            close = words.index(")", k)
            dx0, dy0, dx1, dy1 = (round(int(value) * dbu / scale) for value in words[k + 2:close])
            if layer in targets:
                shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            k = close + 1
        elif word in vias:
            turned = k + 1 < len(words) and words[k + 1] in TURNED
            for via_layer, rect in vias[word].items():
                if via_layer in targets:
                    if turned:
                        reach = max(abs(value) for value in rect)
                        rect = (-reach, -reach, reach, reach)
                    shapes.append((via_layer, (last[0] + rect[0], last[1] + rect[1],
                                               last[0] + rect[2], last[1] + rect[3])))
            others = [via_layer for via_layer in vias[word] if via_layer != layer]
            if len(others) == 1:
                layer = others[0]
                width = widths.get(layer) if not special else width
            k += 2 if k + 1 < len(words) and words[k + 1] in ORIENTS else 1
        else:
            fail(f"cannot read '{word}' in the DEF routing '{text.strip()}'")
    return shapes


def wire(start, end, width):
    """Rectangle of a DEF wire segment, its ends extended by half the width unless given."""
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        fail(f"the DEF has a diagonal wire from {start[:2]} to {end[:2]}")
    low, high = sorted((start, end), key=lambda point: point[:2])
    low_extension = half if low[2] is None else low[2]
    high_extension = half if high[2] is None else high[2]
    if start[1] == end[1]:
        return (low[0] - low_extension, low[1] - half, high[0] + high_extension, high[1] + half)
    return (low[0] - half, low[1] - low_extension, high[0] + half, high[1] + high_extension)


def read_def(path, dbu, widths, vias, targets):
    """Die polygon, the net of each pin, and the metal of every net and fill on the target layers."""
    scale = None
    points = None
    pin_nets = {}
    metal = []
    section = None
    net = None
    pending = []
    wanted = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    scale = int(match.group(1))
                elif stripped.startswith("DIEAREA"):
                    if scale is None:
                        fail(f"{path} gives the die area before its units")
                    points = [(round(int(x) * dbu / scale), round(int(y) * dbu / scale))
                              for x, y, _ in POINT.findall(stripped)]
                elif stripped.split(" ", 1)[0] in ("VIAS", "PINS", "FILLS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                    section = stripped.split(" ", 1)[0]
                    if section in ("FILLS", "SPECIALNETS", "NETS") and wanted is None:
                        names = sorted(targets | {name for name, shapes in vias.items() if targets & set(shapes)})
                        wanted = re.compile(r"\s(" + "|".join(map(re.escape, names)) + r")(?=\s|$|;)" if names
                                            else r"(?!)")
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                pending.extend(stripped.split())
                if pending and pending[-1] == ";":
                    vias[pending[1]] = read_def_via(pending, scale, dbu, widths)
                    pending = []
            elif section == "NONDEFAULTRULES":
                match = re.match(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped)
                if match and match.group(1) in widths:
                    widths[match.group(1)] = max(widths[match.group(1)], round(int(match.group(2)) * dbu / scale))
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", stripped)
                if match:
                    pin_nets[match.group(1)] = match.group(2)
            elif section == "FILLS":
                if not wanted.search(line):
                    continue
                match = re.match(r"-\s+LAYER\s+(\S+)(?:\s+\+\s*\w+(?:\s+\d+)?)*\s+(?:RECT|POLYGON)\s+(.*);", stripped)
                if match and match.group(1) in targets:
                    corners = [(round(int(x) * dbu / scale), round(int(y) * dbu / scale))
                               for x, y, _ in POINT.findall(match.group(2))]
                    metal.append((match.group(1), bounding([(x, y, x, y) for x, y in corners]), None))
                elif not match:
                    fail(f"cannot read the fill '{stripped}'")
            else:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                if not wanted.search(line):
                    continue
                match = PATH.match(line)
                if match:
                    for layer, rect in path_shapes(match.group(1), section == "SPECIALNETS", scale, dbu, widths,
                                                   vias, targets):
                        metal.append((layer, rect, net))
                    continue
                match = re.match(r"\+\s*(?:RECT|POLYGON)\s+(\S+)\s+(.*)$", stripped)
                if not match:
                    fail(f"cannot read the routing line '{stripped}'")
                if match.group(1) in targets:
                    corners = [(round(int(x) * dbu / scale), round(int(y) * dbu / scale))
                               for x, y, _ in POINT.findall(match.group(2))]
                    metal.append((match.group(1), bounding([(x, y, x, y) for x, y in corners]), net))
    if scale is None or not points or len(points) < 2:
        fail(f"{path} has no units or die area")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if wanted is None:
        fail(f"{path} has no routing")
    return points, pin_nets, metal


# Abstract

def read_pins(lines, dbu):
    """Shapes of each pin as (name, use, layer, rectangle in database units)."""
    shapes = []
    name = None
    use = "SIGNAL"
    layer = None
    pending = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name, use, pending = words[1], "SIGNAL", []
        elif name is None:
            continue
        elif words[:2] == ["END", name]:
            shapes.extend((name, use, shape_layer, rect) for shape_layer, rect in pending)
            name = None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match or layer is None:
                fail(f"cannot read the shape '{line.strip()}' of pin {name}")
            pending.append((layer, to_units(match.groups()[1:], dbu)))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"pin {name} has a {words[0]}, which cannot be cut around")
    return shapes


def strap_openings(rect, space, edges):
    """The strap widened by the spacing, and its way in on each side up to a die edge it meets square on."""
    horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
    axis = 0 if horizontal else 1
    across = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
    along = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])

    def box(low, high):
        if horizontal:
            return (low, across[0] - space, high, across[1] + space)
        return (across[0] - space, low, across[1] + space, high)

    pieces = [("along", box(*along))]
    for side, sign in (("low", -1), ("high", 1)):
        end = along[0] if sign < 0 else along[1]
        crossing = [edge for edge in edges if edge[0] == axis and edge[2] < across[1] and across[0] < edge[3]
                    and (edge[1] - end) * sign >= 0]
        if not crossing:
            continue
        edge = min(crossing, key=lambda edge: abs(edge[1] - end))
        if edge[2] <= across[0] and across[1] <= edge[3] and edge[1] != end:
            pieces.append((side, box(*sorted((edge[1], end)))))
    return pieces


class Shelves:
    """Rectangles filed by bands of y, to find those near a piece quickly."""

    def __init__(self, items, band):
        self.band = band
        self.shelves = {}
        for item in items:
            rect = item[0]
            for shelf in range(rect[1] // band, rect[3] // band + 1):
                self.shelves.setdefault(shelf, []).append(item)

    def touching(self, rect):
        for shelf in range(rect[1] // self.band, rect[3] // self.band + 1):
            for item in self.shelves.get(shelf, []):
                if overlaps(item[0], rect):
                    return item
        return None


def intervals(rects, low, high):
    spans = []
    for x0, y0, x1, y1 in sorted(rect for rect in rects if rect[1] <= low and high <= rect[3]):
        if spans and x0 <= spans[-1][1]:
            spans[-1][1] = max(spans[-1][1], x1)
        else:
            spans.append([x0, x1])
    return spans


def subtract(boxes, holes):
    """Cut the holes out of a set of rectangles and return the rest as rectangles."""
    ys = sorted({y for rect in boxes + holes for y in (rect[1], rect[3])})
    result = []
    running = {}
    for low, high in zip(ys, ys[1:]):
        spans = []
        cuts = intervals(holes, low, high)
        for left, right in intervals(boxes, low, high):
            for cut_left, cut_right in cuts:
                if cut_right <= left or right <= cut_left:
                    continue
                if cut_left > left:
                    spans.append((left, cut_left))
                left = max(left, cut_right)
            if left < right:
                spans.append((left, right))
        following = {span: running.pop(span, low) for span in spans}
        result.extend((left, start, right, low) for (left, right), start in running.items())
        running = following
    if running:
        result.extend((left, start, right, ys[-1]) for (left, right), start in running.items())
    return sorted(result, key=lambda rect: (rect[1], rect[0]))


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_outline.py ABSTRACT.lef FINAL.def OUTPUT.lef")
    source, def_path, target = sys.argv[1:]
    lines = open(source).read().splitlines(keepends=True)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", "".join(lines))
    if not units:
        fail(f"{source} gives no database units")
    dbu = int(units.group(1))
    digits = len(str(dbu)) - 1

    def microns(value):
        return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")

    # Find the obstruction block and the pins
    starts = [k for k, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{source} has {len(starts)} OBS blocks, where one is expected")
    start = starts[0]
    stop = next((k for k in range(start + 1, len(lines)) if lines[k].strip() == "END"), None)
    if stop is None:
        fail(f"{source} has no END after OBS")
    pins = read_pins(lines[:start], dbu)

    # Read the layer rules and the metal of the layout on the supply layers
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the layer rules cannot be read")
    widths, spacing, vias = read_tech(os.path.join(os.environ["FLOW_HOME"], TECH_LEF), dbu)
    supply_layers = {layer for _, use, layer, _ in pins if use in ("POWER", "GROUND")}
    for layer in supply_layers - set(spacing):
        fail(f"the technology LEF gives no spacing for {layer}, a layer of the supply pins")
    points, pin_nets, metal = read_def(def_path, dbu, widths, vias, supply_layers)
    boxes = slabs(points)

    # Count the metal that lies outside the outline, which the cut abstract shows as free
    outside = {}
    for layer, rect, owner in metal:
        inside = sum(max(0, min(rect[2], box[2]) - max(rect[0], box[0])) * max(0, min(rect[3], box[3]) - max(rect[1], box[1]))
                     for box in boxes)
        if inside < (rect[2] - rect[0]) * (rect[3] - rect[1]):
            key = (layer, "fill" if owner is None else "routing")
            outside[key] = outside.get(key, 0) + 1

    # Clip each obstruction to the outline
    layers = {}
    layer = None
    layer_indent, rect_indent = "    ", "     "
    cut = 0
    for line in lines[start + 1:stop]:
        layer_match = LAYER.match(line)
        rect_match = RECT.match(line)
        if layer_match:
            layer_indent, layer = layer_match.groups()
            layers.setdefault(layer, [])
        elif rect_match and layer is not None:
            rect_indent = rect_match.group(1)
            x0, y0, x1, y1 = to_units(rect_match.groups()[1:], dbu)
            pieces = []
            for left, low, right, high in boxes:
                piece = (max(x0, left), max(y0, low), min(x1, right), min(y1, high))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    pieces.append(piece)
            if len(pieces) != 1 or pieces[0] != (x0, y0, x1, y1):
                cut += 1
            layers[layer].extend(pieces)
        elif line.strip():
            fail(f"cannot cut the obstruction line '{line.strip()}'")

    # Open every pin, and a way in along each supply strap
    # A supply strap is cleared by the layer spacing on both sides and out to each die edge that it meets
    # square on, so that a chip strap laid in line over it keeps its spacing to the obstructions. A piece
    # that would uncover metal of another net or fill stays blocked.
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            edges.append((0, x0, min(y0, y1), max(y0, y1)))
        else:
            edges.append((1, y0, min(x0, x1), max(x0, x1)))
    openings = {}
    foreign = {}
    opened = 0
    closed = []
    for name, use, pin_layer, rect in pins:
        if use not in ("POWER", "GROUND"):
            openings.setdefault(pin_layer, []).append(rect)
            continue
        net = pin_nets.get(name, name)
        if (net, pin_layer) not in foreign:
            items = [(shape, owner) for shape_layer, shape, owner in metal if shape_layer == pin_layer and owner != net]
            items += [(shape, other) for other, _, other_layer, shape in pins if other_layer == pin_layer and other != name]
            foreign[net, pin_layer] = Shelves(items, 20 * dbu)
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        space = max(value for least, value in spacing[pin_layer] if least <= width)
        for side, piece in strap_openings(rect, space, edges):
            blocker = foreign[net, pin_layer].touching(piece)
            if blocker:
                closed.append(f"{name} strap at y {microns(rect[1])} to {microns(rect[3])} keeps its OBS on its "
                              f"{side} side: {blocker[1] or 'fill'} has {pin_layer} at "
                              f"{' '.join(microns(value) for value in blocker[0])}")
                if side == "along":
                    openings.setdefault(pin_layer, []).append(rect)
                continue
            openings.setdefault(pin_layer, []).append(piece)
            opened += 1

    # Write the obstructions back
    kept = 0
    out = lines[:start + 1]
    for layer, rects in layers.items():
        rects = subtract(rects, openings.get(layer, []))
        if not rects:
            continue
        out.append(f"{layer_indent}LAYER {layer} ;\n")
        for rect in rects:
            out.append(f"{rect_indent}RECT {' '.join(microns(value) for value in rect)} ;\n")
        kept += len(rects)
    out.extend(lines[stop:])
    if kept == 0:
        fail(f"{source} has no obstructions inside the outline")
    open(target, "w").writelines(out)
    for line in closed:
        print(f"lef_outline: {line}")
    for (layer, kind), count in sorted(outside.items()):
        print(f"lef_outline: warning: {count} {layer} shapes of {kind} in {def_path} lie outside the die outline")
    print(f"lef_outline: {cut} obstructions cut to the {len(boxes)} rectangles of the outline, "
          f"{len(pins)} pin shapes and {opened} strap pieces opened, {len(closed)} left blocked, "
          f"{kept} kept in {target}")


if __name__ == "__main__":
    main()
