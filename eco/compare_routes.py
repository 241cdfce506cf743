#!/usr/bin/env python3
# Routed nets and layers that differ between two DEF files

import re
import sys
from collections import defaultdict


def routes(path):
    # Collect each signal net's wiring, one statement at a time
    nets = {}
    section = None
    name = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" and section is None:
            section = "nets"
            continue
        if section != "nets":
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[0] == "-":
            name, text = words[1], []
        text.append(line.strip())
        if line.rstrip().endswith(";") and name is not None:
            nets[name] = " ".join(text)
            name = None
    if not nets:
        sys.exit(f"compare_routes: no NETS section in {path}")
    return nets


def layers(statement):
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))


def main():
    before, after = routes(sys.argv[1]), routes(sys.argv[2])
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    counts = defaultdict(int)
    for name in changed:
        for layer in layers(before.get(name, "")) | layers(after.get(name, "")):
            counts[layer] += 1
    print(f"compare_routes: {len(changed)} of {len(before)} signal nets differ")
    for layer in sorted(counts):
        print(f"compare_routes: {layer} carries wiring of {counts[layer]} of them")
    for name in changed:
        print(f"net {name}")


if __name__ == "__main__":
    main()
