#!/usr/bin/env python3
# Revision byte mapped onto spare multiplexers

import argparse
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from changes import Functions, Netlist  # noqa: E402

FIRST_RECORD_BIT = 28
STORAGE_OFFSET = 9
BITS = 8
ENTRIES = 8
PATTERNS = 4096
SPARE_MUX = "sky130_fd_sc_hd__mux2_1"
SPARE_BUFFER = "sky130_fd_sc_hd__buf_2"
ADDRESS = [f"u_parser.config_address[{i}]" for i in range(12)]
STATE = [f"u_config.state[{i}]" for i in range(3)]
COUNT = [f"u_record.count[{i}]" for i in range(4)]
ERROR = "u_config.echo_error"
INFO_ADDRESS = 0x052
ECHO_STATE = 4
FIFO_DEPTH = 8


def fail(message):
    print(f"revision: {message}")
    sys.exit(1)


def register_cell(netlist, name):
    for cell in netlist.cells:
        if cell.split("$")[0] == name:
            return cell
    fail(f"no register {name}")


# The FIFO leaves out record bits 8:0, so its register bits count from record bit 9
def storage_name(entry, bit):
    return f"u_record.storage[{entry}][{bit - STORAGE_OFFSET}]"


# Truth tables over a small set of registers, one bit a combination
def exhaustive(names):
    size = 1 << len(names)
    mask = (1 << size) - 1
    patterns = {}
    for k, name in enumerate(names):
        pattern = ((1 << (1 << k)) - 1) << (1 << k)
        length = 1 << (k + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[name] = pattern
    return patterns, mask


def bits(value, count, names, patterns, mask):
    term = mask
    for i in range(count):
        term &= patterns[names[i]] if (value >> i) & 1 else mask & ~patterns[names[i]]
    return term


# Find the net that asserts while an echo of INFO enters the FIFO, or its complement
def find_select(netlist, functions):
    leaves = ADDRESS + STATE + COUNT + [ERROR]
    patterns, mask = exhaustive(leaves)
    values = {}
    for name in leaves:
        cell = register_cell(netlist, name)
        values[netlist.resolve(netlist.cells[cell][1]["Q"][0])] = patterns[name]
    info = bits(INFO_ADDRESS, 12, ADDRESS, patterns, mask)
    echo = bits(ECHO_STATE, 3, STATE, patterns, mask)
    full = bits(FIFO_DEPTH, 4, COUNT, patterns, mask)
    select = info & echo & (mask & ~full) & (mask & ~patterns[ERROR])
    found = []
    for net in sorted(netlist.driver):
        leaves_of, gates = netlist.cone(net)
        if not leaves_of or not set(leaves_of) <= set(values) or len(gates) > 40:
            continue
        value = netlist.evaluate(net, dict(values), functions, mask)
        if value == select:
            found.append((net, "high"))
        elif value == mask & ~select:
            found.append((net, "low"))
    if not found:
        fail("no net of the layout asserts exactly while an echo of INFO is pushed")
    return found


# Name a cone's leaf alike in every netlist: a register by its name, or a port
def leaf_key(netlist, leaf):
    if leaf not in netlist.driver:
        return leaf
    cell, pin = netlist.driver[leaf]
    if not netlist.cells[cell][0].startswith("sky130_fd_sc_hd__"):
        fail(f"a cone reaches {cell}, which is not a register")
    return f"{cell.split('$')[0]}.{pin}"


# Evaluate nets of one netlist over shared leaf values, drawing a new leaf at random
def evaluate_nets(netlist, functions, nets, shared, generator, width):
    mask = (1 << width) - 1
    values = {}
    for net in nets:
        leaves, _ = netlist.cone(net)
        for leaf in leaves:
            key = leaf_key(netlist, leaf)
            if key not in shared:
                shared[key] = generator.getrandbits(width)
            values[leaf] = shared[key]
    return [netlist.evaluate(net, values, functions, mask) for net in nets]


def evaluate_d(netlist, functions, net, fixed, seed, width):
    mask = (1 << width) - 1
    shared = {f"{name}.Q": (mask if value else 0) for name, value in fixed.items()}
    return evaluate_nets(netlist, functions, [net], shared, random.Random(seed), width)[0]


def d_net(netlist, entry, bit):
    cell = register_cell(netlist, storage_name(entry, bit))
    return netlist.resolve(netlist.cells[cell][1]["D"][0])


def echo_condition(address):
    fixed = {ADDRESS[i]: (address >> i) & 1 for i in range(12)}
    fixed.update({STATE[i]: (ECHO_STATE >> i) & 1 for i in range(3)})
    fixed.update({COUNT[i]: 0 for i in range(4)})
    fixed[ERROR] = 0
    return fixed


def revision_value(netlist, functions, label):
    value = 0
    for k in range(BITS):
        net = d_net(netlist, 0, FIRST_RECORD_BIT + k)
        result = evaluate_d(netlist, functions, net, echo_condition(INFO_ADDRESS), seed=k, width=256)
        if result not in (0, (1 << 256) - 1):
            fail(f"{label}: record bit {FIRST_RECORD_BIT + k} is not constant while INFO is echoed")
        value |= (1 if result else 0) << k
    return value


# Match every bit to its own spare so that the farthest pair is as close as it can be
def bottleneck_match(pairs):
    def match(limit):
        options = {}
        for distance, k, name in pairs:
            if distance <= limit:
                options.setdefault(k, []).append((distance, name))
        owner = {}

        def augment(k, seen):
            for distance, name in options.get(k, []):
                if name in seen:
                    continue
                seen.add(name)
                if name not in owner or augment(owner[name][0], seen):
                    owner[name] = (k, distance)
                    return True
            return False

        for k in range(BITS):
            if not augment(k, set()):
                return None
        return {k: (name, distance) for name, (k, distance) in owner.items()}

    for distance, _, _ in pairs:
        found = match(distance)
        if found:
            return found
    fail("no spare multiplexer for every bit")


def read_spares(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if rows[0] != ["name", "cell", "x_um", "y_um", "cluster", "state"]:
        fail(f"{path} is not a spare table")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def read_locations(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the spare cell layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the spare cell layout")
    parser.add_argument("--spares", required=True, help="spare table of that layout")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = Functions(args.liberty)
    layout = Netlist(args.layout)
    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    print(f"revision: {len(layout.cells)} cells in the layout, {len(patched.cells)} in the patched netlist")

    # Read the byte from both syntheses
    old_value = revision_value(frozen, functions, "frozen netlist")
    new_value = revision_value(patched, functions, "patched netlist")
    layout_value = revision_value(layout, functions, "layout")
    print(f"revision: INFO[23:16] reads 0x{old_value:02X} in the frozen netlist and the layout (0x{layout_value:02X}), "
          f"0x{new_value:02X} in the patched netlist")
    if layout_value != old_value:
        fail("the layout does not read the frozen netlist's revision")

    # Find the select net
    candidates = find_select(layout, functions)
    for net, polarity in candidates:
        print(f"revision: select candidate {net} ({polarity} while INFO is echoed), driven by {layout.driver[net][0]}")
    select, polarity = candidates[0]

    # Find each bit's shared D net
    places = read_locations(args.def_file)
    sources = []
    for k in range(BITS):
        bit = FIRST_RECORD_BIT + k
        nets = {d_net(layout, entry, bit) for entry in range(ENTRIES)}
        if len(nets) != 1:
            fail(f"record bit {bit} has {len(nets)} D nets across the FIFO entries, not one")
        loads = [register_cell(layout, storage_name(entry, bit)) for entry in range(ENTRIES)]
        points = [places[cell.replace("\\", "")] for cell in loads]
        centre = (sum(p[0] for p in points) / ENTRIES, sum(p[1] for p in points) / ENTRIES)
        sources.append((k, bit, nets.pop(), loads, centre))

    # Compare the patched layout function with the patched netlist on random patterns
    agreed = 0
    width = PATTERNS
    mask = (1 << width) - 1
    for k, bit, net, loads, centre in sources:
        for seed, condition in ((2 * k, {}), (2 * k + 1, echo_condition(INFO_ADDRESS))):
            shared = {f"{name}.Q": (mask if value else 0) for name, value in condition.items()}
            generator = random.Random(seed)
            old, chosen = evaluate_nets(layout, functions, [net, select], shared, generator, width)
            if polarity == "low":
                chosen = mask & ~chosen
            rev = mask if (new_value >> k) & 1 else 0
            new = (chosen & rev) | (mask & ~chosen & old)
            target = evaluate_nets(patched, functions, [d_net(patched, 0, bit)], shared, generator, width)[0]
            if target != new:
                fail(f"record bit {bit}: the multiplexed function differs from the patched netlist")
            agreed += width
    print(f"revision: the multiplexed bits equal the patched netlist on {agreed} random patterns, "
          f"half of them with INFO echoed (a sample, not a proof)")

    # Buffer the select with the free spare buffer nearest its driver, so that the eight multiplexers'
    # wire does not load the path through the driver
    spares = read_spares(args.spares)
    driver = layout.driver[select][0].replace("\\", "")
    if driver not in places:
        fail(f"the select driver {driver} has no place in the DEF")
    buffers = sorted((abs(float(row["x_um"]) - places[driver][0]) + abs(float(row["y_um"]) - places[driver][1]), row["name"])
                     for row in spares if row["cell"] == SPARE_BUFFER and row["state"] == "free")
    if not buffers:
        fail("no free spare buffer")
    buffer_distance, buffer = buffers[0]
    print(f"revision: select buffered by {buffer}, {buffer_distance:.1f} um from its driver {driver}")

    # Choose free multiplexers, nearest first, with the farthest as close as it can be
    free = [row for row in spares if row["cell"] == SPARE_MUX and row["state"] == "free"]
    if len(free) < BITS:
        fail(f"{len(free)} free spare multiplexers, fewer than {BITS}")
    pairs = sorted((abs(float(row["x_um"]) - centre[0]) + abs(float(row["y_um"]) - centre[1]), k, row["name"])
                   for k, bit, net, loads, centre in sources for row in free)
    chosen = bottleneck_match(pairs)
    spares_by_name = {row["name"]: row for row in free}
    rows = []
    for k, bit, net, loads, centre in sources:
        name, distance = chosen[k]
        spare = spares_by_name[name]
        value = (new_value >> k) & 1
        tie = f"spare_{spare['cluster']}_{'hi' if value else 'lo'}"
        data_pin, old_pin = ("A0", "A1") if polarity == "low" else ("A1", "A0")
        rows.append([str(16 + k), str(bit), str((old_value >> k) & 1), str(value), net, layout.driver[net][0],
                     " ".join(cell.replace("\\", "") for cell in loads), select, polarity, spare["name"],
                     spare["cluster"], old_pin, data_pin, tie, f"{distance:.1f}", buffer, f"{buffer_distance:.1f}"])
        print(f"revision: INFO[{16 + k}] (record bit {bit}, {(old_value >> k) & 1} -> {value}): "
              f"{spare['name']} {distance:.1f} um from the FIFO column, {data_pin} on {tie}")
    with open(args.out, "w") as table:
        table.write("\t".join(["info_bit", "record_bit", "old", "new", "source", "driver", "loads", "select",
                               "select_polarity", "spare", "cluster", "source_pin", "data_pin", "tie", "distance_um",
                               "select_buffer", "buffer_distance_um"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"revision: map written to {args.out}")


if __name__ == "__main__":
    main()
