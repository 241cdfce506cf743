#!/usr/bin/env python3
# Estimated savings of the power measures

import argparse
import json
import os
import re
import sys

WORD_BITS = 32
CLEAR_CYCLES = 1024

# Keep these gates where they are, because their enable path has no slack to give to an earlier edge.
FIXED_GATES = {"u_link.u_write_gate.u_cell": "enable from hist_valid, worst setup path of outline B"}


class Broken(Exception):
    pass


def say(text):
    print(text, flush=True)


def figure(facts, *keys):
    value = facts
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Broken("figures.json lacks %s" % ".".join(keys))
        value = value[key]
    return value


def group(facts, name):
    for row in figure(facts, "stems"):
        if row[0] == name:
            if len(row) < 9:
                raise Broken("the register group %s has no share behind the gates" % name)
            count, edges, unchanged, unchanged_pct, reaching, own, share, behind = row[1:9]
            return {"registers": count, "edges": edges * 1e6, "unchanged": unchanged_pct / 100.0, "own": own,
                    "share": share, "behind": behind}
    raise Broken("figures.json lists no register group %s" % name)


def measures(facts):
    rows = []
    duty = figure(facts, "gate_duty")

    # per-word gates of the link FIFO
    storage = group(facts, "u_link.storage[][]")
    words = storage["registers"] // WORD_BITS
    kept = WORD_BITS * figure(facts, "beats") / storage["edges"]
    saving = (1 - kept) * (storage["own"] + storage["behind"])
    rows.append(["1", "per-word gates of the link FIFO", saving,
                 "%d words, %s writes: %.3f x (%.3f + %.3f)" % (words, "{:,}".format(figure(facts, "beats")),
                                                            1 - kept, storage["own"], storage["behind"])])

    # first gate of every clock path moved up to the root of its subtree
    parts = {}
    left_out = {}
    for unit, gate, power in figure(facts, "first_gate_tree_mw"):
        if gate not in duty:
            raise Broken("figures.json gives no duty for the gate %s" % gate)
        if gate in FIXED_GATES:
            left_out[gate] = power * (1 - duty[gate])
            continue
        name = "banks and walk table" if re.fullmatch(r"u_(bank\d|walk)", unit) else unit
        parts[name] = parts.get(name, 0.0) + power * (1 - duty[gate])
    if not parts:
        raise Broken("figures.json gives no tree power ahead of a gate")
    missing = sorted(set(FIXED_GATES) - set(left_out))
    if missing:
        raise Broken("figures.json lists no first gate %s to leave out" % ", ".join(missing))
    saving = sum(parts.values())
    largest = sorted(parts.items(), key=lambda item: -item[1])[:4]
    rows.append(["2", "first gates at the root of their subtrees", saving,
                 "cells serving one gate alone, %s, left out %s" % (
                     ", ".join("%s %.3f" % item for item in largest),
                     ", ".join("%s %.3f (%s)" % (gate, left_out[gate], FIXED_GATES[gate]) for gate in sorted(left_out)))])

    # the ungated configuration registers behind a gate of their own
    config_duty = duty.get("u_config.u_gate.u_cell")
    if config_duty is None:
        raise Broken("figures.json gives no duty for u_config.u_gate.u_cell")
    clear = CLEAR_CYCLES / figure(facts, "window_cycles")
    if "u_config" in figure(facts, "ungated_units"):
        registers = figure(facts, "ungated_units", "u_config")
        tree = figure(facts, "ungated_tree_by_unit", "u_config")
        own = figure(facts, "ungated_own_by_unit", "u_config")
        saving = (own + tree) * (1 - config_duty - clear)
        rows.append(["3", "ungated u_config registers behind a gate of their own", saving,
                     "%d registers and the tree cells serving them alone, (%.3f + %.3f) x (1 - %.4f - %.4f), "
                     "the enable duty taken at its lower bound, the u_config gate's and the clear's cycles" % (
                         registers, own, tree, config_duty, clear)])
    else:
        # Report the measure as in place once no u_config register runs on the ungated clock
        rows.append(["3", "ungated u_config registers behind a gate of their own", 0.0,
                     "in place, no u_config register is ungated"])

    # the filter's coefficient stage loaded on a template change
    stage = group(facts, "u_detect.u_filter.coefficient_stage[]")
    saving = stage["unchanged"] * (stage["own"] + stage["behind"])
    rows.append(["4", "coefficient stage loaded on a template change", saving,
                 "%.4f x (%.3f + %.3f)" % (stage["unchanged"], stage["own"], stage["behind"])])

    # bound of operand isolation in the detection datapath
    detect = duty.get("u_detect.u_gate.u_cell")
    if detect is None:
        raise Broken("figures.json gives no duty for u_detect.u_gate.u_cell")
    units = figure(facts, "units")
    logic = sum(figure(units, name, "logic_mw") for name in ("u_detect.u_cfar", "u_detect.u_filter",
                                                             "u_detect.u_select"))
    idle = max(0.0, detect - figure(facts, "busy_pct") / 100.0)
    rows.append(["6", "operand isolation, at most", idle * logic, "%.4f x %.3f" % (idle, logic)])
    rows.append(["7", "lower-leakage standard cells, at most", figure(facts, "cell_leakage_uw") / 1e3,
                 "standard cell leakage %.2f uW" % figure(facts, "cell_leakage_uw")])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Estimated savings of the power measures")
    parser.add_argument("--budget", required=True, help="folder of a power budget, with figures.json")
    args = parser.parse_args()
    path = os.path.join(args.budget, "figures.json")
    try:
        if not os.path.isfile(path):
            raise Broken("missing power budget figures: %s" % path)
        try:
            facts = json.load(open(path))
        except ValueError as error:
            raise Broken("cannot read %s: %s" % (path, error))
        rows = measures(facts)
        total = sum(row[2] for row in rows if row[0] in "1234")
        reachable = figure(facts, "without_fixed_mw")
        power = figure(facts, "figures", "power_mw")
        lines = ["Measure  Saving (mW)  Basis"]
        lines += ["%-8s %-12.3f %s: %s" % (row[0], row[2], row[1], row[3]) for row in rows]
        lines.append("1 to 4   %-12.3f %.1f%% of the %.3f mW that measures reach, %.1f%% of %.3f mW" % (
            total, 100 * total / reachable, reachable, 100 * total / power, power))
        with open(os.path.join(args.budget, "measures.txt"), "w") as target:
            target.write("\n".join(lines) + "\n")
        for line in lines:
            say(line)
    except Broken as error:
        print("power measures: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
