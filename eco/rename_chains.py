#!/usr/bin/env python3
# Scan chain table with the replaced registers' new names

import sys

changes, source, target = sys.argv[1:4]
rows = [line.rstrip("\n").split("\t") for line in open(changes)]
if rows[0][:2] != ["frozen", "patched"]:
    sys.exit(f"rename_chains: {changes} is not a change list")
names = {row[0]: row[1] for row in rows[1:]}
found = set()
with open(source) as table, open(target, "w") as output:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        plain = fields[2].replace("\\", "") if len(fields) > 2 else None
        if plain in names:
            found.add(plain)
            fields[2] = names[plain].replace("[", "\\[").replace("]", "\\]")
        output.write("\t".join(fields) + "\n")
missing = sorted(set(names) - found)
if missing:
    sys.exit(f"rename_chains: {len(missing)} replaced registers are in no chain, such as {missing[0]}")
print(f"rename_chains: {len(found)} registers renamed in {target}")
