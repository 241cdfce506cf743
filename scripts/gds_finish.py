#!/usr/bin/env python3
"""Pin shapes and fill of the final GDS"""

import sys

import klayout.db as db

# li1 to met5
METALS = [67, 68, 69, 70, 71, 72]
PIN = 16
DRAWING = 20
FILL_SUFFIX = "_DEF_FILL"


def fail(message):
    print(f"gds_finish: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: gds_finish.py MERGED.gds FINAL.gds TOP")
    source, target, top_name = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{source} has no cell {top_name}")

    # Copy the top's pin shapes to drawing
    # The kit's rules read metal from datatype 20 only, so a parent's wire that ends on a pin shape alone
    # would not be joined to it.
    copied = 0
    for number in METALS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    if copied == 0:
        fail(f"{top_name} has no pin shapes on datatype {PIN}")
    print(f"gds_finish: copied {copied} pin shapes to datatype {DRAWING}")

    # Move the fill into the top cell
    fill_cells = set()
    flattened = 0
    for inst in list(top.each_inst()):
        if inst.cell.name.endswith(FILL_SUFFIX):
            fill_cells.add(inst.cell_index)
            inst.flatten()
            flattened += 1
    for index in fill_cells:
        layout.delete_cell(index)
    print(f"gds_finish: moved {flattened} fill cell instances into {top_name}")

    layout.write(target)
    print(f"gds_finish: wrote {target}")


if __name__ == "__main__":
    main()
