#!/usr/bin/env python3
"""Revision tie cell check"""

import argparse
import re
import sys
from collections import Counter

CELL = "sky130_fd_sc_hd__conb_1"
BITS = 8


def fail(message):
    print(f"revision: FAIL: {message}")
    sys.exit(1)


def read_revision(path):
    text = open(path).read()
    found = re.search(r"localparam\s+\[7:0\]\s+REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;", text)
    if not found:
        fail(f"no REVISION localparam in {path}")
    return int(found.group(1), 16)


def read_netlist(path):
    text = open(path).read()
    statements = re.findall(r"\b(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    if not statements:
        fail(f"no cell instances in {path}")
    ties = {}
    loads = Counter()
    for master, name, body in statements:
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", body))
        name = name.lstrip("\\")
        tie = re.fullmatch(r"u_config\.g_revision\[(\d+)\]\.u_revision\.u_cell", name)
        if tie:
            if master != CELL:
                fail(f"{name} is a {master}, not a {CELL}")
            ties[int(tie.group(1))] = (name, pins.get("HI", ""), pins.get("LO", ""))
            continue
        for net in pins.values():
            if net:
                loads[net] += 1
    return ties, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="config_regs.v with the REVISION localparam")
    args = parser.parse_args()

    revision = read_revision(args.rtl)
    print(f"revision: expecting 0x{revision:02x} from {args.rtl}")
    ties, loads = read_netlist(args.netlist)
    print(f"revision: {len(ties)} revision tie cells in {args.netlist}")
    if sorted(ties) != list(range(BITS)):
        fail(f"revision tie cells for bits {sorted(ties)}, not 0 to {BITS - 1}")

    # Each bit drives exactly one load, from the output of its value
    errors = []
    for bit in range(BITS):
        name, high, low = ties[bit]
        value = revision >> bit & 1
        used, unused = (high, low) if value else (low, high)
        used_pin, unused_pin = ("HI", "LO") if value else ("LO", "HI")
        used_loads = loads[used] if used else 0
        unused_loads = loads[unused] if unused else 0
        print(f"revision: bit {bit} = {value}: {used_pin} drives {used_loads}, {unused_pin} drives {unused_loads}")
        if used_loads != 1:
            errors.append(f"bit {bit}: {name}/{used_pin} drives {used_loads} loads, not 1")
        if unused_loads:
            errors.append(f"bit {bit}: {name}/{unused_pin} drives {unused_loads} loads, not 0")
    if errors:
        fail("; ".join(errors))
    print(f"revision: PASS, 0x{revision:02x} on eight tie cells with one load each")


if __name__ == "__main__":
    main()
