#!/usr/bin/env python3
"""Macros and clock entry of a layout against those of an earlier one, from their DEFs"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_64x256")


def read_def(path):
    """Database units, placed components by name, and the instance pins of the clk net"""
    units = None
    components = {}
    clock_loads = None
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS" and section is None:
                units = int(line.split()[3])
            if word in ("COMPONENTS", "NETS") and section is None:
                section = word
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue

            # Statements run from a dash to a semicolon, over several lines in NETS
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            if section == "COMPONENTS":
                found = COMPONENT.match(statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif re.match(r"^\s*-\s+clk\s", statement):
                connections = statement.split("+", 1)[0]
                clock_loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    if not units:
        sys.exit(f"same_floorplan: no UNITS in {path}")
    if not components:
        sys.exit(f"same_floorplan: no placed component in {path}")
    if clock_loads is None:
        sys.exit(f"same_floorplan: no net clk in {path}")
    return units, components, clock_loads


def clock_entry(path, components, loads):
    cells = [(name, pin) for name, pin in loads if name != "PIN"]
    if len(cells) != 1 or not cells[0][0].startswith("clock_entry"):
        sys.exit(f"same_floorplan: clk in {path} drives {cells}, not one clock_entry buffer")
    name = cells[0][0]
    return name, components[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the earlier layout")
    parser.add_argument("--final", required=True, help="DEF of the new layout")
    parser.add_argument("--entry-reach", type=float, default=1.0,
                        help="largest move of the clock entry buffer, um")
    args = parser.parse_args()

    units, start, start_loads = read_def(args.start)
    final_units, final, final_loads = read_def(args.final)
    if final_units != units:
        sys.exit(f"same_floorplan: {final_units} units per um in {args.final}, {units} in {args.start}")
    failures = []

    # Macros by name, master, place and orientation
    start_macros = {name: value for name, value in start.items() if value[0] in MACRO_MASTERS}
    final_macros = {name: value for name, value in final.items() if value[0] in MACRO_MASTERS}
    if len(start_macros) != 8:
        failures.append(f"{len(start_macros)} macros in {args.start}, expected 8")
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            failures.append(f"macro {name}: {start_macros.get(name)} before, {final_macros.get(name)} now")

    # Clock entry: one buffer of the same cell on clk, near its old place
    # The buffer takes a new number with every tree, so it is matched by its role.
    start_name, (start_master, start_x, start_y, _) = clock_entry(args.start, start, start_loads)
    final_name, (final_master, final_x, final_y, _) = clock_entry(args.final, final, final_loads)
    move = (abs(final_x - start_x) + abs(final_y - start_y)) / units
    if final_master != start_master:
        failures.append(f"clock entry {final_name} is {final_master}, was {start_master}")
    if move > args.entry_reach:
        failures.append(f"clock entry moved by {move:.3f} um, more than {args.entry_reach} um")

    print(f"same_floorplan: {len(final_macros)} macros compared, clock entry {final_master} at "
          f"({final_x / units:.3f}, {final_y / units:.3f}) um, moved by {move:.3f} um")
    for failure in failures:
        print(f"same_floorplan: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
