#!/usr/bin/env python3
"""Failing paths of scripts/period_paths.tcl grouped into classes (run records)."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict


def path_class(row):
    start = row["start_unit"] if row["start_kind"] == "register" else f"{row['start_unit']} {row['start_kind']}"
    end = row["end_unit"] if row["end_kind"] == "register" else f"{row['end_unit']} {row['end_kind']}"
    if row["start_kind"] == "port":
        start = "input port"
    if row["end_kind"] == "port":
        end = "output port"
    return f"{start} -> {end}"


def short(unit):
    return unit.replace("u_", "").replace("compress_loop", "loop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="table written by scripts/period_paths.tcl")
    parser.add_argument("--scene", default="ss")
    args = parser.parse_args()

    with open(args.paths) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["scene"] == args.scene]
    if not rows:
        print(f"period_classes: no failing path at {args.scene}")
        return 0

    classes = defaultdict(list)
    for row in rows:
        classes[path_class(row)].append(row)

    header = ("class", "ends", "worst", "TNS", "logic", "cell", "wire", "skew", "L/R/SL %", "gated launch")
    lines = []
    for name, members in sorted(classes.items(), key=lambda item: float(min(float(r["slack_ps"]) for r in item[1]))):
        slacks = [float(r["slack_ps"]) for r in members]
        worst = min(members, key=lambda r: float(r["slack_ps"]))
        flavors = [sum(int(r[key]) for r in members) for key in ("lvt", "rvt", "slvt")]
        total = sum(flavors) or 1
        gated = sum(1 for r in members if r["launch_gate"] != "-")
        # Skew as the timer counts it against this path: capture early arrival less
        # launch late arrival, with the pessimism removal added back
        skew = float(worst["capture_ps"]) - float(worst["launch_ps"]) + float(worst["crpr_ps"])
        lines.append((
            short(name), str(len(members)), f"{min(slacks):.1f}", f"{sum(slacks):.0f}",
            f"{statistics.median(int(r['logic_stages']) for r in members):.0f}",
            f"{float(worst['cell_ps']):.0f}", f"{float(worst['wire_ps']):.0f}", f"{skew:+.0f}",
            "/".join(f"{100 * count / total:.0f}" for count in flavors), str(gated)))

    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)
    print(f"period_classes: {len(rows)} endpoints at {args.scene} in {len(classes)} classes; "
          "logic is the median count of non-buffer stages, cell, wire and skew are the worst path's (ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
