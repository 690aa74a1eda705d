#!/usr/bin/env python3
"""Compare the routing of a metal-only ECO's DEF with its start, net by net and layer by layer."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


def read_nets(path):
    """Wiring statements of every regular net, as a multiset of shapes, and the pins of each net."""
    nets = {}
    pins = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1].replace("\\", "")
            nets[name] = collections.Counter()
            pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        elif name is not None:
            if text.startswith("( "):
                pins[name] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            elif text.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER")):
                nets[name][re.sub(r"^\+ (ROUTED|FIXED|COVER)", "NEW", text).rstrip(" ;")] += 1
    if not nets:
        sys.exit("eco_route_check: no nets in %s" % path)
    return nets, pins


def shape_layers(shape):
    """Layers that a wiring shape draws on: its metal, and the cut of a via at its end."""
    words = shape.split()
    layers = {words[1]}
    via = re.search(r"\b(VIA(\d)(\d)\w*)\s*$", shape)
    if via:
        layers.add("V%s" % via.group(2))
    return layers


def read_positions(path, names):
    """Cell origins of the named components of a DEF, in database units."""
    positions = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and found.group(1) in names:
                positions[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    return positions


def points(shapes):
    found = []
    for shape in shapes:
        last = None
        for x, y in POINT.findall(shape):
            x = int(x)
            y = last[1] if y == "*" and last else int(y) if y != "*" else 0
            last = (x, y)
            found.append(last)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan_nets = {line.split()[1] for line in open(args.plan) if line.startswith("net ")}
    spares = {line.split()[2] for line in open(args.plan) if line.startswith("gate ")}
    start, _ = read_nets(args.start)
    final, final_pins = read_nets(args.final)
    missing = plan_nets - set(final)
    if missing:
        sys.exit("eco_route_check: plan nets missing from the final DEF: %s" % " ".join(sorted(missing)))

    changed = sorted(name for name in final if start.get(name) != final[name])
    removed = sorted(set(start) - set(final))
    others = [name for name in changed if name not in plan_nets]
    layers = {True: collections.Counter(), False: collections.Counter()}
    for name in changed:
        before = start.get(name, collections.Counter())
        for shape in (final[name] - before) + (before - final[name]):
            for layer in shape_layers(shape):
                layers[name in plan_nets][layer] += 1
    positions = read_positions(args.final, spares)

    # The spare nearest to each change of another net, through the plan net beside it
    plan_points = {name: points(final[name]) for name in plan_nets}
    blamed = collections.Counter()
    lines = []
    for name in others:
        before = start.get(name, collections.Counter())
        moved = points((before - final[name]) + (final[name] - before))
        best = None
        for plan_net, near in plan_points.items():
            for px, py in near:
                for mx, my in moved:
                    distance = abs(px - mx) + abs(py - my)
                    if best is None or distance < best[0]:
                        best = (distance, plan_net, (mx, my))
        spare = "-"
        if best is not None:
            cells = [cell for cell, _ in final_pins.get(best[1], []) if cell in positions]
            if cells:
                mx, my = best[2]
                spare = min(cells, key=lambda cell: abs(positions[cell][0] - mx) + abs(positions[cell][1] - my))
                blamed[spare] += 1
        lines.append("moved %s near %s (%s)" % (name, best[1] if best else "-", spare))

    with open(args.out, "w") as out:
        out.write("eco_route_check: %d nets changed, %d of the plan's %d, %d others, %d removed\n" %
                  (len(changed), len(changed) - len(others), len(plan_nets), len(others), len(removed)))
        for own, label in ((True, "plan nets"), (False, "other nets")):
            out.write("eco_route_check: shapes changed on %s by layer: %s\n" %
                      (label, " ".join("%s=%d" % item for item in sorted(layers[own].items())) or "none"))
        for spare, count in sorted(blamed.items()):
            out.write("avoid %s (%d)\n" % (spare, count))
        for line in lines:
            out.write(line + "\n")
    print(open(args.out).read(), end="")
    if others or removed:
        sys.exit(1)


if __name__ == "__main__":
    main()
