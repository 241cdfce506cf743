#!/usr/bin/env python3
"""Obstructions of the block abstract cut back to the die outline"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def fail(message):
    print(f"lef_outline: {message}", file=sys.stderr)
    sys.exit(1)


def read_outline(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        fail(f"{def_path} has no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 4:
        fail(f"{def_path} gives a die area of {len(points)} points, which is no polygon")
    return points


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


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_outline.py ABSTRACT.lef FINAL.def OUTPUT.lef")
    source, def_path, target = sys.argv[1:]
    boxes = slabs(read_outline(def_path))
    lines = open(source).read().splitlines(keepends=True)

    # Clip each obstruction to the outline
    out = []
    in_obstruction = False
    kept = 0
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        match = RECT.match(line) if in_obstruction else None
        if not match:
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        pieces = []
        for left, low, right, high in boxes:
            piece = (max(x0, left), max(y0, low), min(x1, right), min(y1, high))
            if piece[0] < piece[2] and piece[1] < piece[3]:
                pieces.append(piece)
        if len(pieces) != 1 or pieces[0] != (x0, y0, x1, y1):
            cut += 1
        for piece in pieces:
            out.append(f"{indent}RECT {' '.join(f'{value:g}' for value in piece)} ;\n")
            kept += 1
    if kept == 0:
        fail(f"{source} has no obstructions inside the outline")
    open(target, "w").writelines(out)
    print(f"lef_outline: {cut} obstructions cut to the {len(boxes)} rectangles of the outline, {kept} kept in {target}")


if __name__ == "__main__":
    main()
