#!/usr/bin/env python3
# Spare cell count, mix, ties, padding and reach

import argparse
import re
import sys
from collections import Counter, defaultdict

CLUSTER = Counter({
    "sdfrtp_1": 1, "sdfstp_1": 1, "sdlclkp_1": 1, "inv_1": 2, "buf_2": 1, "nand2_1": 2, "nor2_1": 2,
    "and2_1": 1, "or2_1": 1, "a21oi_1": 1, "o21ai_1": 1, "xor2_1": 1, "mux2_1": 2, "conb_1": 1,
})
HIGH_PINS = {"SET_B", "RESET_B"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|diode|decap)_")
SPARE = re.compile(r"^spare_(\d+)_")
BESIDE_TIE = re.compile(r"__(fill|decap|diode)_")
REACH_UM = 300.0
SITE_UM = 0.46


def fail(message):
    print(f"spares: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, x, y = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif entry.strip():
            fail(f"unparsed component in {path}: {entry.strip()[:80]}")
    connections = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        net = found.group(1).replace("\\", "")
        head = entry.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections[(instance.replace("\\", ""), pin)] = net
    return components, connections


def read_netlist(path):
    names = set()
    for line in open(path):
        found = re.match(r"\s*sky130_fd_sc_\w+\s+\\?(\S+)\s*\(", line)
        if found:
            names.add(found.group(1).replace("\\", ""))
    if not names:
        fail(f"{path} holds no standard cell")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="spare plan written by the layout flow")
    parser.add_argument("--cells", type=int, required=True, help="standard cells of synthesis")
    parser.add_argument("--netlist", help="synthesized netlist, whose cells alone are bound by the reach")
    parser.add_argument("--table", help="write name, cell, location, cluster and state here")
    args = parser.parse_args()

    sizes, directions = read_sizes(args.lef)
    components, connections = read_def(args.def_file)
    print(f"spares: {len(components)} components in {args.def_file}")

    # Compare the spares with the plan
    planned = {}
    rows = [line.rstrip("\n").split("\t") for line in open(args.plan)]
    if not rows or rows[0][:3] != ["name", "cell", "cluster"]:
        fail(f"{args.plan} is not a spare table")
    for row in rows[1:]:
        planned[row[0]] = (row[1], row[2])
    spares = {name: value for name, value in components.items() if SPARE.match(name)}
    faults = []
    for name in sorted(set(planned) - set(spares)):
        faults.append(f"{name} ({planned[name][0]}) is planned but missing")
    for name in sorted(set(spares) - set(planned)):
        faults.append(f"{name} is not in the plan")
    for name in sorted(set(spares) & set(planned)):
        if spares[name][0] != planned[name][0]:
            faults.append(f"{name} is a {spares[name][0]}, planned as {planned[name][0]}")

    # Check the mix of each cluster
    clusters = defaultdict(list)
    for name, (master, x, y) in spares.items():
        clusters[SPARE.match(name).group(1)].append(name)
    for cluster, names in sorted(clusters.items()):
        mix = Counter(spares[name][0].split("__")[1] for name in names)
        if mix != CLUSTER:
            faults.append(f"cluster {cluster} holds {dict(mix)}")

    # Check the ties and find the spares in use
    used = {}
    for name, (master, x, y) in sorted(spares.items()):
        cluster = SPARE.match(name).group(1)
        kind = master.split("__")[1]
        reasons = []
        for pin, direction in directions[master].items():
            net = connections.get((name, pin))
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            if kind == "conb_1":
                expected = f"spare_{cluster}_{pin.lower()}"
                if net != expected:
                    faults.append(f"{name}/{pin} drives {net}, not {expected}")
            elif direction == "OUTPUT":
                if net is not None:
                    reasons.append(f"{pin} drives {net}")
            else:
                expected = f"spare_{cluster}_{'hi' if pin in HIGH_PINS else 'lo'}"
                if net is None:
                    faults.append(f"{name}/{pin} is not connected")
                elif net != expected:
                    reasons.append(f"{pin} on {net}")
        if reasons:
            used[name] = reasons
            if kind in ("sdfrtp_1", "sdfstp_1", "sdlclkp_1") or not any(r.split()[1] == "drives" for r in reasons):
                faults.append(f"{name} is connected but drives nothing: {', '.join(reasons)}")

    # Check the free site on each side of every tie cell
    # The antenna repair sets its diodes beside any cell, and a diode holds no poly, so none counts here.
    # It places its repeaters (antload*) without the padding too, and the sign-off's DRC judges those.
    rows = defaultdict(list)
    for name, (master, x, y) in components.items():
        if master in sizes and not BESIDE_TIE.search(master) and not name.startswith("antload"):
            rows[round(y, 3)].append((x, x + sizes[master][0], name))
    for name, (master, x, y) in sorted(spares.items()):
        if not master.endswith("__conb_1"):
            continue
        left = x - SITE_UM + 0.001
        right = x + sizes[master][0] + SITE_UM - 0.001
        for start, end, other in rows[round(y, 3)]:
            if other != name and start < right and end > left:
                faults.append(f"{other} lies within one site of {name}")

    # Measure the reach from every logic cell to the nearest cluster
    # The clock trees and the repair buffers are placed after the spares, some in the channels beside the
    # macros where no logic lies. With the netlist given, their distance is reported but not bound.
    synthesized = read_netlist(args.netlist) if args.netlist else None
    centres = {}
    for cluster, names in clusters.items():
        points = [(spares[n][1] + sizes[spares[n][0]][0] / 2, spares[n][2] + sizes[spares[n][0]][1] / 2) for n in names]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not centres:
        fail("no spare cluster is placed")
    worst = (0.0, None, None)
    worst_added = (0.0, None, None)
    logic = 0
    added = 0
    for name, (master, x, y) in components.items():
        if SPARE.match(name) or PHYSICAL.search(master) or master not in sizes or "sram" in master:
            continue
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        cluster, distance = min(((c, abs(cx - p[0]) + abs(cy - p[1])) for c, p in centres.items()), key=lambda item: item[1])
        if synthesized is not None and name not in synthesized:
            added += 1
            if distance > worst_added[0]:
                worst_added = (distance, name, cluster)
            continue
        logic += 1
        if distance > worst[0]:
            worst = (distance, name, cluster)
    if worst[0] > REACH_UM:
        faults.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest cluster ({worst[2]}), over {REACH_UM:.0f} um")

    # Report
    cells = len(spares)
    print(f"spares: {len(clusters)} clusters, {cells} cells, {100.0 * cells / args.cells:.2f}% of {args.cells} standard cells")
    print(f"spares: mix of a cluster: {', '.join(f'{n} {k}' for k, n in sorted(CLUSTER.items()))}")
    print(f"spares: reach {worst[0]:.1f} um over {logic} logic cells (at most {REACH_UM:.0f}), farthest {worst[1]} from cluster {worst[2]}")
    if synthesized is not None:
        print(f"spares: cells added by the layout reach {worst_added[0]:.1f} um over {added} (not bound), "
              f"farthest {worst_added[1]} from cluster {worst_added[2]}")
    print(f"spares: {len(used)} in use")
    for name, reasons in sorted(used.items()):
        print(f"spares:   {name} ({spares[name][0].split('__')[1]}): {', '.join(reasons)}")
    if args.table:
        with open(args.table, "w") as table:
            table.write("name\tcell\tx_um\ty_um\tcluster\tstate\n")
            for name, (master, x, y) in sorted(spares.items()):
                state = "used" if name in used else "free"
                table.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{SPARE.match(name).group(1)}\t{state}\n")
    for fault in faults[:40]:
        print(f"spares: FAULT {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print("spares: passed")


if __name__ == "__main__":
    main()
