#!/usr/bin/env python3
# Endpoint slack by unit and path family
import re
import sys
from collections import defaultdict

BINS = [-1e9, -1.0, -0.5, -0.25, 0.0, 0.25, 0.5, 1.0]


def register(pin):
    # Drop the pin, the bit index and the synthesized register suffix
    name = re.sub(r"/[A-Z_]+$", "", pin)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_families.py PLACE_TIMING_REPORT")
    rows = []
    listed = None
    with open(sys.argv[1]) as report:
        for line in report:
            if line.startswith("ENDPOINT "):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"timing_families: unparsed line: {line.strip()}")
                rows.append((float(fields[1]), register(fields[2]), register(fields[3])))
            elif line.startswith("Endpoints listed:"):
                listed = int(line.split()[-1])
    if listed is None:
        sys.exit("timing_families: the report has no endpoint list")
    if listed != len(rows):
        sys.exit(f"timing_families: {len(rows)} endpoint lines against {listed} listed")

    # Histogram
    print(f"{len(rows)} endpoints within 1.0 ns, {sum(s < 0 for s, _, _ in rows)} failing")
    print(f"{'slack (ns)':<22}{'endpoints':>10}")
    for low, high in zip(BINS, BINS[1:] + [1e9]):
        if high > 1.0 + 1e-9:
            continue
        count = sum(low <= s < high for s, _, _ in rows)
        label = f"below {high:+.2f}" if low < -100 else f"{low:+.2f} to {high:+.2f}"
        print(f"{label:<22}{count:>10}")

    # Failing endpoints by unit
    units = defaultdict(list)
    for slack, _, end in rows:
        if slack < 0:
            units[unit(end)].append(slack)
    print(f"\n{'unit of endpoint':<34}{'failing':>8}{'worst':>9}{'total':>9}")
    for name, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{name:<34}{len(slacks):>8}{min(slacks):>9.3f}{sum(slacks):>9.3f}")

    # Families by start and end register
    families = defaultdict(list)
    for slack, start, end in rows:
        if slack < 0.25:
            families[(start, end)].append(slack)
    print(f"\n{'family below +0.25 ns (start -> end register)':<92}{'ends':>6}{'worst':>9}")
    for (start, end), slacks in sorted(families.items(), key=lambda item: min(item[1]))[:40]:
        print(f"{start + ' -> ' + end:<92}{len(slacks):>6}{min(slacks):>9.3f}")


if __name__ == "__main__":
    main()
