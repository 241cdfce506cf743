#!/usr/bin/env python3
"""Run-time copies of the SRAM views"""

import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
GATE_AREA = "0.06"


def fail(message):
    print(f"sram_views: {message}", file=sys.stderr)
    sys.exit(1)


def copy_liberty(source, target):
    text = source.read_text()

    # Drop the 0.04 ns pin limit, which no cell meets
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        fail(f"{source.name} has no 0.04 ns pin limit to remove")
    if re.search(r"max_transition\s*:\s*0\.04\b", text):
        fail(f"{source.name} still holds a 0.04 ns limit after the edit")
    target.write_text(text)
    print(f"sram_views: {target.name}: removed {count} pin slew limits")


def copy_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    if any("ANTENNA" in line for line in lines):
        fail(f"{source.name} already has antenna values")

    # Give every input pin a gate area, so the router protects the nets into it
    edited = []
    count = 0
    for line in lines:
        edited.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            indent = line[: len(line) - len(line.lstrip())]
            edited.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            count += 1
    if count == 0:
        fail(f"{source.name} has no input pins")
    target.write_text("".join(edited))
    print(f"sram_views: {target.name}: gate area on {count} input pins")


def main():
    if len(sys.argv) != 2:
        fail("usage: sram_views.py OUTPUT_DIR")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef = kit / "lef" / f"{macro}.lef"
        for path in (liberty, lef):
            if not path.is_file():
                fail(f"missing {path}")
        copy_liberty(liberty, out / liberty.name)
        copy_lef(lef, out / lef.name)


if __name__ == "__main__":
    main()
