#!/usr/bin/env python3
"""Run-time copy of the platform's KLayout technology"""

import shutil
import sys
from pathlib import Path

# Fill is streamed by the DEF reader as LAYER.FILL, which the stock layer map leaves out, so the
# shapes land on made-up layers. Each is mapped to the kit's fill purpose of its metal.
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
MAP_START = "<layer-map>layer_map("


def fail(message):
    print(f"klayout_tech: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: klayout_tech.py PLATFORM_DIR OUTPUT_DIR")
    platform = Path(sys.argv[1])
    out = Path(sys.argv[2])
    source = platform / "sky130hd.lyt"
    if not source.is_file():
        fail(f"missing {source}")
    text = source.read_text()

    # Find the DEF reader's layer map
    lefdef = text.find("<lefdef>")
    start = text.find(MAP_START, lefdef)
    if lefdef < 0 or start < 0:
        fail(f"{source.name} has no layer map for LEF and DEF")
    if ".FILL" in text[start:text.find("</layer-map>", start)]:
        fail(f"{source.name} already maps fill layers")

    # Add the fill layers
    entries = "".join(f"'{layer}.FILL : {target}';" for layer, target in FILL_LAYERS.items())
    at = start + len(MAP_START)
    text = text[:at] + entries + text[at:]

    # Write the copy beside its layer properties
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text(text)
    shutil.copy(platform / "sky130hd.lyp", out / "sky130hd.lyp")
    print(f"klayout_tech: {out / source.name}: mapped {len(FILL_LAYERS)} fill layers")


if __name__ == "__main__":
    main()
