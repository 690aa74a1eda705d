#!/usr/bin/env python3
"""Share of SLVT cells in a layout DEF or a Verilog netlist; exits 1 above the limit."""

import argparse
import collections
import re
import sys

# Cells without logic, which the share leaves out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_masters(path):
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    yield fields[2]


def verilog_masters(path):
    instance = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+\S+\s*\(")
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    args = parser.parse_args()

    masters = def_masters(args.layout) if args.layout.endswith(".def") else verilog_masters(args.layout)
    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[NAMES[flavor.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no standard cells found in {args.layout}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    detail = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT"))
    print(f"slvt_share: {share:.1f}% of {total} cells ({detail}), limit {args.limit:.0f}%")
    if share > args.limit:
        print("slvt_share: over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
