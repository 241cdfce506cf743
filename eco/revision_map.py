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
COLUMN_REACH_UM = 250.0
LONGEST_HOP_UM = 450.0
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
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+[^;\n]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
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

    # Put the multiplexer ahead of the column's driver where that driver and the one before it are both
    # buffers or inverters, so that the column keeps the driver that repair sized for it and the wire to
    # the multiplexer is driven by a repeater. Otherwise the multiplexer drives the column, and the
    # column's driver the wire to it.
    def repeater(net):
        if net not in layout.driver:
            return None
        cell, pin = layout.driver[net]
        kind, pins = layout.cells[cell]
        inputs = [name for name in pins if name not in ("X", "Y", "VPWR", "VGND", "VPB", "VNB")]
        function = functions.table.get((kind, pin), "").replace(" ", "").replace("(", "").replace(")", "")
        return (cell, kind, inputs[0], function) if len(inputs) == 1 and function in ("A", "!A") else None

    insertions = {}
    for k, bit, net, loads, centre in sources:
        driver = repeater(net)
        ahead = driver and repeater(layout.resolve(layout.cells[driver[0]][1][driver[2]][0]))
        if driver and ahead:
            driver, kind, input_pin, function = driver
            pins = layout.cells[driver][1]
            inputs = [input_pin]
            cell = driver.replace("\\", "")
            insertions[k] = (layout.resolve(pins[inputs[0]][0]), [f"{cell}/{inputs[0]}"],
                             function != "A", places[cell], f"ahead of {cell} ({kind.split('__')[1]})")
        else:
            insertions[k] = (net, [f"{cell.replace(chr(92), '')}/D" for cell in loads], False, centre, "at the FIFO column")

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

    # Choose free multiplexers, nearest first, with the farthest as close as it can be
    spares = read_spares(args.spares)
    free = [row for row in spares if row["cell"] == SPARE_MUX and row["state"] == "free"]
    if len(free) < BITS:
        fail(f"{len(free)} free spare multiplexers, fewer than {BITS}")
    # A multiplexer at a column drives the wire back to it, so its distance counts half again
    def cost(k, row):
        distance = abs(float(row["x_um"]) - insertions[k][3][0]) + abs(float(row["y_um"]) - insertions[k][3][1])
        return distance * (1.5 if insertions[k][4] == "at the FIFO column" else 1.0)

    pairs = sorted((cost(k, row), k, row["name"]) for k, bit, net, loads, centre in sources for row in free)
    chosen = bottleneck_match(pairs)
    spares_by_name = {row["name"]: row for row in free}
    rows = []
    for k, bit, net, loads, centre in sources:
        name, _ = chosen[k]
        spare = spares_by_name[name]
        source, sinks, inverted, point, where = insertions[k]
        distance = abs(float(spare["x_um"]) - point[0]) + abs(float(spare["y_um"]) - point[1])
        value = (new_value >> k) & 1
        tied = value ^ inverted
        tie = f"spare_{spare['cluster']}_{'hi' if tied else 'lo'}"
        data_pin, old_pin = ("A0", "A1") if polarity == "low" else ("A1", "A0")
        rows.append([str(16 + k), str(bit), str((old_value >> k) & 1), str(value), source, layout.driver[source][0],
                     " ".join(sinks), select, polarity, spare["name"],
                     spare["cluster"], old_pin, data_pin, tie, f"{distance:.1f}"])
        print(f"revision: INFO[{16 + k}] (record bit {bit}, {(old_value >> k) & 1} -> {value}): "
              f"{spare['name']} {where}, {distance:.1f} um away, {data_pin} on {tie}"
              + (" (the driver inverts)" if inverted else ""))

    # Carry the select to the multiplexers' clusters through a tree of spare buffers, rooted at the free
    # buffer nearest the select's driver. Each cluster's own buffer drives its multiplexers and at most two
    # more buffers, and joins the tree at the nearest buffer with room, so that no net spans every cluster.
    driver = layout.driver[select][0].replace("\\", "")
    if driver not in places:
        fail(f"the select driver {driver} has no place in the DEF")
    buffers = {row["cluster"]: row for row in spares if row["cell"] == SPARE_BUFFER and row["state"] == "free"}
    # A multiplexer that drives a column from farther than COLUMN_REACH_UM takes its cluster's buffer as
    # the column's driver, since a mux2_1 there breaks the slew limit at the FIFO's D pins
    column_buffers = {}
    for row in rows:
        cluster = row[10]
        if row[6].endswith("/D") and float(row[14]) > COLUMN_REACH_UM and cluster in buffers \
                and cluster not in column_buffers.values():
            column_buffers[row[0]] = cluster
    for bit, cluster in column_buffers.items():
        print(f"revision: INFO[{bit}] drives its column through {buffers[cluster]['name']}")
    used_clusters = sorted({row[10] for row in rows} - set(column_buffers.values()))
    for cluster in used_clusters:
        if cluster not in buffers:
            fail(f"cluster {cluster} has no free spare buffer for the select")

    def apart(first, second):
        return abs(float(first["x_um"]) - float(second["x_um"])) + abs(float(first["y_um"]) - float(second["y_um"]))

    position = places[driver]
    root = min((row for cluster, row in buffers.items()
                if cluster not in used_clusters and cluster not in column_buffers.values()),
               key=lambda row: abs(float(row["x_um"]) - position[0]) + abs(float(row["y_um"]) - position[1]))
    tree = [(root, None)]
    children = {root["name"]: 0}
    waiting = [buffers[cluster] for cluster in used_clusters]
    while waiting:
        distance, node, parent = min((apart(node, parent), node["name"], parent["name"]) for node in waiting
                                     for parent, _ in tree if children[parent["name"]] < 2)
        node = next(row for row in waiting if row["name"] == node)
        waiting.remove(node)
        tree.append((node, next(row for row, _ in tree if row["name"] == parent)))
        children[parent] += 1
        children[node["name"]] = 0
    # Break a hop longer than LONGEST_HOP_UM with the free buffer of another cluster, the one that
    # leaves the shorter half as short as it can be
    relays = [row for cluster, row in buffers.items() if cluster not in used_clusters
              and cluster not in column_buffers.values() and row["name"] != root["name"]]
    for position_in_tree in range(1, len(tree)):
        node, parent = tree[position_in_tree]
        while apart(node, parent) > LONGEST_HOP_UM and relays:
            relay = min(relays, key=lambda row: max(apart(parent, row), apart(row, node)))
            if max(apart(parent, relay), apart(relay, node)) >= apart(node, parent):
                break
            relays.remove(relay)
            tree.insert(position_in_tree, (relay, parent))
            position_in_tree += 1
            parent = relay
            tree[position_in_tree] = (node, parent)
    first_hop = abs(float(root["x_um"]) - position[0]) + abs(float(root["y_um"]) - position[1])
    print(f"revision: select from {driver} to {root['name']} ({first_hop:.1f} um), then "
          + ", ".join(f"{node['name']} from {parent['name']} ({apart(node, parent):.1f} um)" for node, parent in tree[1:]))
    tree_text = " ".join(node["name"] + ":" + (parent["name"] if parent else "select") for node, parent in tree)
    for row in rows:
        own = buffers[row[10]]
        feeder = min((node for node, _ in tree[1:]), key=lambda node: apart(node, own)) if row[10] not in used_clusters \
            else own
        row += [tree_text, f"{max(apart(node, parent) for node, parent in tree[1:]):.1f}", feeder["cluster"],
                buffers[column_buffers[row[0]]]["name"] if row[0] in column_buffers else "-"]

    with open(args.out, "w") as table:
        table.write("\t".join(["info_bit", "record_bit", "old", "new", "source", "driver", "sinks", "select",
                               "select_polarity", "spare", "cluster", "source_pin", "data_pin", "tie", "distance_um",
                               "select_tree", "longest_hop_um", "select_cluster", "column_buffer"]) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"revision: map written to {args.out}")


if __name__ == "__main__":
    main()
