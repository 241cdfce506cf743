#!/usr/bin/env python3
# Manifest of a hand-off folder

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_pins import Unreadable, edge_of, natural, read_def_pins  # noqa: E402

MANIFEST = "MANIFEST.txt"
# Layout files that the sign-off hashes
JUDGED = ("6_final.def", "6_final.gds")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(root, *words):
    done = subprocess.run(["git", "-C", root] + list(words), capture_output=True, text=True)
    if done.returncode != 0:
        return None
    return done.stdout


def signoff_lines(report_path, root, files, variant):
    """What the sign-off report says, and the layout files that are not the ones it judged."""
    shown = os.path.relpath(report_path, root)
    uncompared = ["%s: not compared, for want of a sign-off report" % name for name in JUDGED]
    if not os.path.isfile(report_path):
        return ["sign-off report: no sign-off report was found at %s" % shown] + uncompared, []
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        return ["sign-off report: %s cannot be read (%s)" % (shown, error)] + uncompared, []
    verdict = report.get("verdict")
    if not verdict:
        return ["sign-off report: %s has no verdict" % shown] + uncompared, []
    if not str(verdict).startswith("SIGNOFF"):
        verdict = "SIGNOFF %s" % verdict
    lines = ["sign-off report: %s (%s)" % (shown, report.get("name", "no name")),
             "sign-off verdict: %s" % verdict]
    lines.append("release bars: %s" % ("applied, a run with --release" if report.get("release") else "not applied"))
    if report.get("not_run"):
        lines.append("sign-off checks not run: %s" % ", ".join(report["not_run"]))

    # Compare the layout files that the report hashed with the ones handed off
    # Other inputs of the same name, such as outline A's DEF under B's frozen table, are different files.
    inputs = report.get("inputs") or {}
    faults = []
    for name in JUDGED:
        judged = [(path, sha) for path, sha in sorted(inputs.items()) if path.endswith("/%s/%s" % (variant, name))]
        if len(judged) != 1 or not isinstance(judged[0][1], str):
            lines.append("%s: not judged, the report holds no checksum of %s/%s" % (name, variant, name))
            faults.append("the sign-off report did not judge %s/%s" % (variant, name))
            continue
        path, sha = judged[0]
        if files[name][0] == sha:
            lines.append("%s: equal to the sign-off input %s (sha256 %s)" % (name, path, sha))
        else:
            lines.append("%s: different from the sign-off input %s (sha256 %s handed off, %s judged)"
                         % (name, path, files[name][0], sha))
            faults.append("the handed-off %s differs from the one that the sign-off judged" % name)
    return lines, faults


def band_lines(def_a, def_b):
    """Band height and the north pins that move down with the edge."""
    outline_a, pins_a = read_def_pins(def_a)
    outline_b, pins_b = read_def_pins(def_b)
    top_a = max(y for x, y in outline_a)
    top_b = max(y for x, y in outline_b)
    lines = ["band: %.3f um (die height %.3f um in outline A, %.3f um in outline B)" % (top_a - top_b, top_a, top_b)]
    moved = [name for name, (direction, use, shapes) in pins_a.items()
             if use == "signal" and edge_of(outline_a, shapes[0]) == "north"]
    lines.append("north pins moved down by the band: %d" % len(moved))
    lines.append("  %-16s %-20s %-20s" % ("pin", "y in A (um)", "y in B (um)"))
    for name in sorted(moved, key=natural):
        shape_a = pins_a[name][2][0]
        span_b = "missing" if name not in pins_b else "%.3f to %.3f" % (pins_b[name][2][0][2], pins_b[name][2][0][4])
        lines.append("  %-16s %-20s %-20s" % (name, "%.3f to %.3f" % (shape_a[2], shape_a[4]), span_b))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of a hand-off folder.")
    parser.add_argument("--dir", required=True, help="hand-off folder of one outline")
    parser.add_argument("--outline", required=True, choices=["a", "b"])
    parser.add_argument("--run", default="", help="sign-off run that the hand-off comes from")
    parser.add_argument("--report", required=True, help="sign-off report.json of the outline")
    parser.add_argument("--variant", help="flow variant of the layout, outline_a or outline_b unless an ECO's")
    parser.add_argument("--eco", default="", help="the ECO that the layout carries, if any")
    parser.add_argument("--outline-a-def", help="outline A's routed DEF, for outline B")
    parser.add_argument("--compare-log", help="log of the pin comparison with outline A, for outline B")
    args = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    # Remove the last manifest, so that a failed run leaves none behind
    manifest = os.path.join(args.dir, MANIFEST)
    if os.path.exists(manifest):
        os.remove(manifest)

    # Hash every file
    print("manifest: hashing %s" % args.dir)
    names = sorted(name for name in os.listdir(args.dir) if name != MANIFEST and not name.endswith(".tmp"))
    files = {name: (digest(os.path.join(args.dir, name)), os.path.getsize(os.path.join(args.dir, name))) for name in names}
    for name in JUDGED:
        if files.get(name, (None, 0))[1] == 0:
            print("manifest: %s is missing or empty in %s" % (name, args.dir))
            return 1

    # Name the source
    variant = args.variant or "outline_%s" % args.outline
    title = "Rainfall-HDP hand-off, outline %s" % args.outline.upper()
    lines = [title + (", with %s" % args.eco.split(",")[0] if args.eco else ""), "",
             "block: rainfall_hdp",
             "layout: %s" % variant,
             "ECO: %s" % (args.eco or "none, the layout of the routed flow"),
             "written: %s" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
             "sign-off run: %s" % (args.run or "not named (set HANDOFF_RUN)")]
    report_lines, faults = signoff_lines(os.path.abspath(args.report), root, files, variant)
    lines += report_lines
    commit = git(root, "rev-parse", "HEAD")
    changed = git(root, "status", "--porcelain")
    if commit is None or changed is None:
        lines.append("commit: unknown, %s is no git work tree" % root)
    else:
        state = "clean" if not changed.strip() else "dirty, %d paths changed or untracked" % len(changed.splitlines())
        lines.append("commit: %s (work tree %s)" % (commit.strip(), state))

    # Quote the view check
    check = os.path.join(args.dir, "views_check.log")
    summary = [line for line in open(check).read().splitlines() if re.match(r"^\d+ passed, \d+ failed$", line)] \
        if os.path.isfile(check) else []
    lines.append("views check: %s" % (summary[-1] + " (views_check.log)" if summary else "no result in views_check.log"))

    # Describe the band of outline B
    if args.outline == "b":
        try:
            lines += [""] + band_lines(args.outline_a_def, os.path.join(args.dir, "6_final.def"))
        except (Unreadable, TypeError) as error:
            print("manifest: cannot compare the outlines: %s" % error)
            return 1
        lines += ["", "pin comparison with outline A (scripts/compare_pins.py):"]
        try:
            lines += ["  " + line for line in open(args.compare_log).read().splitlines()
                      if re.match(r"^(ok|FAIL|\s{5}|\d+ passed)", line)]
        except (OSError, TypeError) as error:
            print("manifest: no pin comparison: %s" % error)
            return 1

    # Stop on a layout that the sign-off did not judge
    if faults:
        print("\n".join(lines))
        for fault in faults:
            print("manifest: %s, so no manifest is written" % fault)
        return 1

    # List the files
    lines += ["", "files:", "  %-64s %12s  %s" % ("sha256", "bytes", "name")]
    lines += ["  %s %12d  %s" % (files[name][0], files[name][1], name) for name in names]
    open(manifest, "w").write("\n".join(line.rstrip() for line in lines) + "\n")
    print("\n".join(lines[:lines.index("files:")]))
    print("manifest: %d files in %s" % (len(names), os.path.join(args.dir, MANIFEST)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
