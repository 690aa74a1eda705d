#!/usr/bin/env python3
"""Report the spare cell clusters of a layout: contents, reach to the registers and ties."""

import argparse
import bisect
import glob
import os
import re
import sys

from check_floorplan import CannotRun, area, bounding_box, read_lefs, row_boxes

SPARE_MASTERS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx1", "buf": "BUFx2",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "mux": "AO22x1", "xor2": "XOR2x1", "flop": "SDFHx1", "pflop": "SDFHx1",
}
TIE_MASTERS = {"tiehi": "TIEHIx1", "tielo": "TIELOx1"}
TIE_LEVELS = {"tiehi": "high", "tielo": "low"}
VT_SUFFIX = "_ASAP7_75t_R"
CLOCK_PIN = "CLK"
# Clock port of each flop kind
FLOP_CLOCKS = {"flop": "clk", "pflop": "pclk"}
# A spare flop sits in a scan chain: its scan input and enable come from the chain and
# scan_en, and its output carries the chain on, through buffers at most.
CHAIN_PINS = {"SI": "chain", "SE": "scan_en"}
CHAIN_OUTPUT = "QN"

SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"spare_(\d{2,})_(tiehi|tielo)$")
TIE_NET_NAME = re.compile(r"spare_\d+_(high|low)$")
PLACEMENT = ("PLACED", "FIXED", "COVER")


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.counts = {}
        self.masters = {}
        self.positions = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.special = {}
        self.wildcards = set()


# DEF: a streaming read of the header, COMPONENTS, PINS, NETS and SPECIALNETS
def read_layout(path, masters, keep):
    layout = Layout()
    expected = {}
    found = {}
    section = None
    pending = []
    net = None
    in_terms = False
    skipping = False
    with open(path) as handle:
        for line in handle:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
                    layout.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    end_marker = "END " + section
                    expected[section] = int(words[1])
                    found[section] = 0
                continue

            stripped = line.strip()
            if stripped == end_marker:
                if pending or in_terms or skipping:
                    raise CannotRun(f"{path}: {section} ends inside a statement")
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                pending.append(stripped)
                if not stripped.endswith(";"):
                    continue
                words = " ".join(pending).split()
                pending = []
                if len(words) < 3 or words[0] != "-":
                    raise CannotRun(f"{path}: cannot parse {section} statement {' '.join(words)[:80]}")
                found[section] += 1
                if section == "PINS":
                    if "DIRECTION" in words:
                        layout.ports[words[1]] = words[words.index("DIRECTION") + 1]
                    else:
                        layout.ports[words[1]] = "INPUT"
                else:
                    add_component(layout, words, masters, keep, path)
                continue

            # NETS and SPECIALNETS: terms come before the first option
            words = stripped.split()
            if not words:
                continue
            if not in_terms:
                if words[0] != "-" or len(words) < 2:
                    raise CannotRun(f"{path}: cannot parse {section} line {stripped[:80]}")
                net = {"name": words[1], "terms": [], "special": section == "SPECIALNETS"}
                found[section] += 1
                words = words[2:]
                in_terms = True
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    if ")" not in words[index:]:
                        raise CannotRun(f"{path}: cannot parse {section} line {stripped[:80]}")
                    end = words.index(")", index)
                    owner, pin = words[index + 1], words[index + 2]
                    net["terms"].append((owner, pin))
                    index = end + 1
                elif word == ";":
                    in_terms = False
                    break
                elif word.startswith("+"):
                    in_terms = False
                    skipping = not stripped.endswith(";")
                    break
                else:
                    raise CannotRun(f"{path}: cannot parse {section} line {stripped[:80]}")
            if not in_terms:
                add_net(layout, net)
    if section is not None:
        raise CannotRun(f"{path}: no END {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in expected:
            raise CannotRun(f"{path}: no {name} section")
    for name, count in expected.items():
        if found[name] != count:
            raise CannotRun(f"{path}: {name} declares {count} statements, {found[name]} were read")
    if layout.units is None or not layout.rows:
        raise CannotRun(f"{path}: no UNITS or no ROW statements")
    return layout


def add_component(layout, words, masters, keep, path):
    name, master_name = words[1], words[2]
    master = masters.get(master_name)
    if master is None:
        kind = "spare master" if name.startswith("spare_") else "master"
        raise CannotRun(f"{path}: {kind} {master_name} of {name} is in no LEF")
    if master["size"] is None:
        raise CannotRun(f"{master_name}: no SIZE in its LEF")
    layout.counts[master_name] = layout.counts.get(master_name, 0) + 1
    if "SPACER" in master["class"] or "WELLTAP" in master["class"]:
        return
    layout.masters[name] = master_name
    if not keep(name, master_name):
        return
    for status in PLACEMENT:
        if status in words:
            index = words.index(status)
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            width, height = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            layout.positions[name] = (x + width * layout.units / 2, y + height * layout.units / 2)
            break


def add_net(layout, net):
    terms = net["terms"]
    spare_terms = [(owner, pin) for owner, pin in terms if owner.startswith("spare_")]
    if "*" in (owner for owner, _pin in terms):
        layout.wildcards.update(pin for owner, pin in terms if owner == "*")
    if net["special"]:
        for owner, pin in spare_terms:
            layout.special[(owner, pin)] = net["name"]
        return
    layout.nets[net["name"]] = terms
    for owner, pin in terms:
        if owner != "PIN":
            layout.pin_net[(owner, pin)] = net["name"]


# Pins of a master
def signal_pins(master, direction):
    return [name for name, pin in master["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


def is_sequential(name, master):
    return (master["class"] == "CORE" and not name.startswith("ICG")
            and master["pins"].get(CLOCK_PIN, {}).get("direction") == "INPUT")


def is_standard_cell(name, master):
    kind = master["class"]
    return (kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind
            and "ENDCAP" not in kind and not name.startswith(("FILLER", "DECAP")))


# Nearest spare by Manhattan distance, with the spares sorted by x
def nearest(points, x, y):
    xs = points[0]
    best = float("inf")
    start = bisect.bisect_left(xs, x)
    for index in range(start, len(xs)):
        dx = xs[index] - x
        if dx >= best:
            break
        best = min(best, dx + abs(points[1][index] - y))
    for index in range(start - 1, -1, -1):
        dx = x - xs[index]
        if dx >= best:
            break
        best = min(best, dx + abs(points[1][index] - y))
    return best


def main():
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when every spare is tied and unused, 1 when a layout has no spares "
               "or an offender, 2 when the report cannot run.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF files (default: every LEF of the platform)")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--plan", help="plan of a metal-only change (gate and connect lines): its spares "
                        "count as used, on the nets that it gives them")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="reach of a change from the registers that it connects to, in um (default 30)")
    args = parser.parse_args()

    lines = []
    try:
        status = report(args, platform_dir, lines)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        lines.append(f"spare_report: cannot run: {error}")
        status = 2
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


def report(args, platform_dir, lines):
    lefs = args.lef or sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not lefs:
        raise CannotRun(f"no LEF files in {platform_dir}/lef")
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    masters, tech = read_lefs(lefs)
    if not masters:
        raise CannotRun("the LEF files hold no MACRO")
    sequential = {name for name, master in masters.items() if is_sequential(name, master)}

    def keep(instance, master_name):
        return instance.startswith("spare_") or master_name in sequential

    layout = read_layout(args.def_file, masters, keep)
    units = layout.units
    out = lines.append
    out(f"spare report of {args.def_file}")

    spares = {name: master for name, master in layout.masters.items() if name.startswith("spare_")}
    if not spares:
        out(f"spare_report: FAILED, {args.def_file} has no spare cells (no instance named spare_*)")
        return 1
    offenders = []

    # A change's plan: the spares it uses and the nets of their pins
    used = {}
    planned = {}
    if args.plan:
        for line in open(args.plan):
            words = line.split()
            if words and words[0] == "gate":
                used[words[2]] = (words[1], words[4])
            elif words and words[0] == "connect":
                planned[(words[1], words[2])] = words[4]
        if not used:
            raise CannotRun(f"{args.plan} names no gate")
        for name in used:
            if name not in spares:
                offenders.append(f"{name}: in the plan but no spare of the layout")

    # Clusters by name
    clusters = {}
    kinds = list(SPARE_MASTERS)
    for name in sorted(spares):
        spare = SPARE_NAME.match(name)
        tie = TIE_NAME.match(name)
        if tie:
            clusters.setdefault(tie.group(1), {"cells": {}, "ties": {}})["ties"][tie.group(2)] = name
            expected = TIE_MASTERS[tie.group(2)] + VT_SUFFIX
        elif spare:
            kind = spare.group(2)
            clusters.setdefault(spare.group(1), {"cells": {}, "ties": {}})["cells"].setdefault(kind, []).append(name)
            if kind not in SPARE_MASTERS:
                offenders.append(f"{name}: no spare type {kind}")
                if kind not in kinds:
                    kinds.append(kind)
                continue
            expected = SPARE_MASTERS[kind] + VT_SUFFIX
        else:
            offenders.append(f"{name}: the name is neither spare_<cluster>_<type>_<n> nor a tie cell")
            continue
        if spares[name] != expected:
            offenders.append(f"{name}: master {spares[name]}, expected {expected}")
    unplaced = [name for name in spares if name not in layout.positions]
    for name in unplaced:
        offenders.append(f"{name}: not placed")

    # Cluster table
    kinds = [kind for kind in kinds if any(kind in c["cells"] for c in clusters.values())]
    header = f"{'cluster':<8}{'centre x':>9}{'centre y':>9}{'span um':>13}" \
        + "".join(f"{kind:>7}" for kind in kinds) + f"{'ties':>6}{'cells':>7}"
    out("")
    out("Clusters (centre and span of the cells' centres, um)")
    out(header)
    totals = {kind: 0 for kind in kinds}
    for cluster, contents in sorted(clusters.items()):
        members = [n for names in contents["cells"].values() for n in names] + list(contents["ties"].values())
        points = [layout.positions[n] for n in members if n in layout.positions]
        if points:
            box = bounding_box([(x, y, x, y) for x, y in points])
            centre_x = sum(x for x, _ in points) / len(points) / units
            centre_y = sum(y for _, y in points) / len(points) / units
            span = f"{(box[2] - box[0]) / units:.1f} x {(box[3] - box[1]) / units:.1f}"
            place = f"{centre_x:>9.2f}{centre_y:>9.2f}{span:>13}"
        else:
            place = f"{'-':>9}{'-':>9}{'-':>13}"
        counts = [len(contents["cells"].get(kind, [])) for kind in kinds]
        for kind, count in zip(kinds, counts):
            totals[kind] += count
        out(f"{cluster:<8}{place}" + "".join(f"{c:>7}" for c in counts)
            + f"{len(contents['ties']):>6}{len(members):>7}")
    tie_total = sum(len(c["ties"]) for c in clusters.values())
    out(f"{'total':<8}{'':>31}" + "".join(f"{totals[kind]:>7}" for kind in kinds)
        + f"{tie_total:>6}{len(spares):>7}")

    # Area by type
    core = bounding_box(row_boxes({"rows": layout.rows, "units": units}, tech["sites"]))
    core_area = area(core) / units / units
    cell_area = sum(count * masters[m]["size"][0] * masters[m]["size"][1]
                    for m, count in layout.counts.items() if is_standard_cell(m, masters[m]))
    out("")
    out("Spare cells by type")
    out(f"{'type':<8}{'master':<24}{'cells':>7}{'area um2':>11}")
    spare_area = 0.0
    by_type = {}
    for name, master in spares.items():
        spare = SPARE_NAME.match(name)
        tie = TIE_NAME.match(name)
        kind = tie.group(2) if tie else (spare.group(2) if spare else "other")
        by_type.setdefault(kind, []).append(master)
    for kind in kinds + ["tiehi", "tielo", "other"]:
        if kind not in by_type:
            continue
        names = sorted(set(by_type[kind]))
        size = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in by_type[kind])
        spare_area += size
        out(f"{kind:<8}{', '.join(names):<24}{len(by_type[kind]):>7}{size:>11.2f}")
    out(f"{'total':<8}{'':<24}{len(spares):>7}{spare_area:>11.2f}")
    out(f"standard-cell area {cell_area:.1f} um2 (without taps, fillers, decaps and macros), "
        f"core area {core_area:.1f} um2")
    cell_share = 100.0 * spare_area / cell_area
    out(f"spares with their ties: {cell_share:.2f}% of the standard-cell area, "
        f"{100.0 * spare_area / core_area:.2f}% of the core area")

    # Reach from the registers
    registers = [(name, layout.positions.get(name)) for name, master in layout.masters.items()
                 if master in sequential and not name.startswith("spare_")]
    missing = [name for name, position in registers if position is None]
    if missing:
        raise CannotRun(f"{len(missing)} registers are not placed, such as {missing[:3]}")
    out("")
    out(f"Reach: Manhattan distance from each of the {len(registers)} registers (flops and latches, "
        f"without clock gates and spares) to the nearest spare of a type, between cell centres (pflop: from the pclk registers)")
    out(f"{'type':<8}{'spares':>7}{'mean um':>9}{'p95 um':>9}{'max um':>9}  farthest register (at x, y um)")
    for kind in kinds:
        placed = sorted(layout.positions[n] for c in clusters.values() for n in c["cells"].get(kind, [])
                        if n in layout.positions)
        if not placed or not registers:
            out(f"{kind:<8}{len(placed):>7}{'-':>9}{'-':>9}{'-':>9}  no placed spare or no register")
            continue
        points = ([x for x, _ in placed], [y for _, y in placed])
        # A flop kind of another clock serves that clock's registers only
        served = registers
        if FLOP_CLOCKS.get(kind, "clk") != "clk":
            served = [(name, position) for name, position in registers
                      if register_clock(layout, masters, name) == FLOP_CLOCKS[kind]]
            if not served:
                raise CannotRun(f"no register on {FLOP_CLOCKS[kind]} for the {kind} spares")
        distances = sorted((nearest(points, x, y), name) for name, (x, y) in served)
        mean = sum(d for d, _ in distances) / len(distances) / units
        high = distances[int(0.95 * (len(distances) - 1))][0] / units
        worst, name = distances[-1]
        x, y = layout.positions[name]
        out(f"{kind:<8}{len(placed):>7}{mean:>9.1f}{high:>9.1f}{worst / units:>9.1f}  "
            f"{name} ({x / units:.1f}, {y / units:.1f})")

    # Clusters within the reach of each unit's registers
    # A change of up to 40 gates and 4 flops in one unit needs four clusters within
    # the reach of the registers that it connects to.
    centres = []
    for contents in clusters.values():
        members = [layout.positions[n] for group in contents["cells"].values() for n in group
                   if n in layout.positions]
        if members:
            centres.append((sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))
    reach = args.reach * units
    out("")
    out(f"Clusters within {args.reach:.0f} um of each register, by unit (Manhattan, to the cluster centres)")
    out(f"{'unit':<18}{'registers':>10}{'4th um mean':>13}{'4th um max':>12}{'under 4':>9}{'none':>7}")
    units_of = {}
    for name, (x, y) in registers:
        unit = name.split(".")[0] if "." in name else "top"
        ranked = sorted(abs(cx - x) + abs(cy - y) for cx, cy in centres)
        fourth = ranked[min(3, len(ranked) - 1)] if ranked else float("inf")
        within = sum(1 for d in ranked if d <= reach)
        units_of.setdefault(unit, []).append((fourth, within))
    for unit, figures in sorted(units_of.items()):
        fourths = [f for f, _ in figures]
        out(f"{unit:<18}{len(figures):>10}{sum(fourths) / len(fourths) / units:>13.1f}"
            f"{max(fourths) / units:>12.1f}{sum(1 for _, w in figures if w < 4):>9}"
            f"{sum(1 for _, w in figures if w == 0):>7}")

    # Ties and unused outputs
    if layout.wildcards & {pin for m in set(spares.values()) for pin in masters[m]["pins"]
                           if masters[m]["pins"][pin]["use"] not in ("POWER", "GROUND")}:
        raise CannotRun(f"a special net connects every instance's pin of {sorted(layout.wildcards)}")

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT " + layout.ports.get(pin, "INPUT")
        master = layout.masters.get(owner)
        if master is None:
            return "UNKNOWN"
        return masters[master]["pins"].get(pin, {}).get("direction", "UNKNOWN")

    tie_nets = {}
    tie_loads = {}
    for cluster, contents in sorted(clusters.items()):
        if not contents["ties"]:
            offenders.append(f"cluster {cluster}: no tie cells")
        if not contents["cells"]:
            offenders.append(f"cluster {cluster}: tie cells but no spares")
        drives = []
        for tie_kind in TIE_MASTERS:
            tie = contents["ties"].get(tie_kind)
            if tie is None:
                if contents["ties"]:
                    offenders.append(f"cluster {cluster}: no {tie_kind} cell")
                continue
            outputs = signal_pins(masters[spares[tie]], "OUTPUT")
            net = layout.pin_net.get((tie, outputs[0])) if outputs else None
            wanted = f"spare_{cluster}_{TIE_LEVELS[tie_kind]}"
            if net is None:
                offenders.append(f"{tie}: output on no net")
                drives.append(f"{tie_kind} drives nothing")
                continue
            tie_nets[net] = cluster
            if net != wanted:
                offenders.append(f"{tie}: drives net {net}, expected {wanted}")
            loads = 0
            for owner, pin in layout.nets[net]:
                if (owner, pin) == (tie, outputs[0]):
                    continue
                spare = SPARE_NAME.match(owner)
                if (spare and spare.group(1) == cluster and direction(owner, pin) == "INPUT"
                        and not (spare.group(2) in FLOP_CLOCKS and pin == CLOCK_PIN)):
                    loads += 1
                else:
                    offenders.append(f"{tie}: net {net} also reaches {owner} {pin} ({direction(owner, pin)})")
            drives.append(f"{tie_kind} drives {loads} inputs")
        tie_loads.setdefault(", ".join(drives) or "no tie cells", []).append(cluster)
    out("")
    out("Tie cells (inputs of their own cluster's spares)")
    groups = sorted(tie_loads.items(), key=lambda item: -len(item[1]))
    for index, (drives, members) in enumerate(groups):
        if len(members) == 1:
            label = f"cluster {members[0]}"
        elif index == 0:
            label = f"{len(members)} clusters"
        else:
            label = f"clusters {', '.join(members)}"
        out(f"{label}: {drives}")

    clocks = []
    for name, master in sorted(spares.items()):
        if TIE_NAME.match(name):
            continue
        spare = SPARE_NAME.match(name)
        if not spare:
            continue
        cluster = spare.group(1)
        is_flop = spare.group(2) in FLOP_CLOCKS
        for pin in signal_pins(masters[master], "INPUT"):
            net = layout.pin_net.get((name, pin))
            special = layout.special.get((name, pin))
            if special:
                offenders.append(f"{name} {pin}: on special net {special}, not on a tie cell")
                continue
            if (name, pin) in planned:
                if net != planned[(name, pin)]:
                    offenders.append(f"{name} {pin}: on net {net}, the plan gives {planned[(name, pin)]}")
                continue
            if is_flop and pin == CLOCK_PIN:
                clocks.append((name, net, clock_check(layout, masters, net, direction, offenders, name,
                                                      FLOP_CLOCKS[spare.group(2)])))
                continue
            if is_flop and pin in CHAIN_PINS:
                chain_check(layout, masters, direction, offenders, name, pin, net)
                continue
            if net is None:
                offenders.append(f"{name} {pin}: unconnected")
            elif tie_nets.get(net) != cluster:
                where = f"a tie net of cluster {tie_nets[net]}" if net in tie_nets \
                    else f"which no tie cell of cluster {cluster} drives"
                offenders.append(f"{name} {pin}: on net {net}, {where}")
        for pin in signal_pins(masters[master], "OUTPUT") + signal_pins(masters[master], "INOUT"):
            if (name, pin) in layout.special:
                offenders.append(f"{name} {pin}: on special net {layout.special[(name, pin)]}")
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            if is_flop and pin == CHAIN_OUTPUT:
                chain_check(layout, masters, direction, offenders, name, pin, net, set(planned))
                continue
            if name in used:
                if net != planned.get((name, pin)):
                    offenders.append(f"{name} {pin}: drives {net}, the plan gives {planned.get((name, pin))}")
                continue
            loads = [f"{owner} {other}" for owner, other in layout.nets[net] if (owner, other) != (name, pin)]
            if loads:
                count = f"{len(loads)} other pin" + ("s" if len(loads) > 1 else "")
                offenders.append(f"{name} {pin}: net {net} also connects {count}: {', '.join(loads[:3])}"
                                 + (", ..." if len(loads) > 3 else ""))

    if clocks:
        out("")
        out("Spare flop clocks")
        flop_width = max(len(flop) for flop, _net, _driver in clocks) + 2
        net_width = max(len(str(net)) for _flop, net, _driver in clocks) + 2
        out(f"{'flop':<{flop_width}}{'net':<{net_width}}driver")
        for flop, net, driver in clocks:
            out(f"{flop:<{flop_width}}{str(net):<{net_width}}{driver}")

    if used:
        report_used(layout, masters, registers, spares, used, args.reach * units, units, out)

    out("")
    if offenders:
        out(f"Offenders ({len(offenders)})")
        for item in offenders:
            out(f"  {item}")
        out(f"spare_report: FAILED, {len(clusters)} clusters, {len(spares)} cells, {len(offenders)} offenders")
        return 1
    if used:
        out(f"spare_report: {len(clusters)} clusters, {len(spares)} cells ({len(spares) - tie_total} spares, "
            f"{tie_total} ties), {len(used)} used by the plan on its nets, the others with all inputs tied and "
            f"all outputs unused but the flops' clock and scan pins, which are on the tree and the chains")
        return 0
    out(f"spare_report: {len(clusters)} clusters, {len(spares)} cells ({len(spares) - tie_total} spares, "
        f"{tie_total} ties), {spare_area:.1f} um2 ({cell_share:.2f}% of cell area), "
        f"all inputs tied and all outputs unused but the flops' clock and scan pins, which are on the tree and the chains")
    return 0


# Spares that a change used, by unit and cluster, and the spares left within reach of
# each unit's registers
def report_used(layout, masters, registers, spares, used, reach, units, out):
    out("")
    out("Spares used by the plan")
    out(f"{'unit':<12}{'cluster':<9}{'spares':<60}")
    by_unit = {}
    for name, (unit, _output) in sorted(used.items()):
        cluster = SPARE_NAME.match(name).group(1)
        by_unit.setdefault(unit, {}).setdefault(cluster, []).append(SPARE_NAME.match(name).group(2)
                                                                     + "_" + SPARE_NAME.match(name).group(3))
    for unit, clusters in sorted(by_unit.items()):
        for cluster, names in sorted(clusters.items()):
            out(f"{unit:<12}{cluster:<9}{' '.join(names)}")
        gates = sum(1 for n, (u, _o) in used.items() if u == unit and SPARE_NAME.match(n).group(2) not in FLOP_CLOCKS)
        flops = sum(1 for n, (u, _o) in used.items() if u == unit and SPARE_NAME.match(n).group(2) in FLOP_CLOCKS)
        out(f"{unit:<12}{'total':<9}{gates} gates, {flops} flops")

    free_gates = [layout.positions[n] for n in spares if SPARE_NAME.match(n) and n not in used
                  and SPARE_NAME.match(n).group(2) not in FLOP_CLOCKS and n in layout.positions]
    free_flops = [layout.positions[n] for n in spares if SPARE_NAME.match(n) and n not in used
                  and SPARE_NAME.match(n).group(2) in FLOP_CLOCKS and n in layout.positions]
    out("")
    out(f"Spares left within {reach / units:.0f} um of each register, by unit (Manhattan, between cell origins): "
        f"{len(free_gates)} gates and {len(free_flops)} flops left in all")
    out(f"{'unit':<18}{'registers':>10}{'gates min':>11}{'gates mean':>12}{'flops min':>11}{'under 40 gates':>16}")
    units_of = {}
    for name, (x, y) in registers:
        unit = name.split(".")[0] if "." in name else "top"
        gates = sum(1 for gx, gy in free_gates if abs(gx - x) + abs(gy - y) <= reach)
        flops = sum(1 for fx, fy in free_flops if abs(fx - x) + abs(fy - y) <= reach)
        units_of.setdefault(unit, []).append((gates, flops))
    for unit, figures in sorted(units_of.items()):
        gates = [g for g, _ in figures]
        flops = [f for _, f in figures]
        out(f"{unit:<18}{len(figures):>10}{min(gates):>11}{sum(gates) / len(gates):>12.1f}{min(flops):>11}"
            f"{sum(1 for g in gates if g < 40):>16}")


# Buffers and inverters between a chain's flops, or between scan_en and its loads
def is_repeater(layout, masters, owner):
    if owner == "PIN" or owner not in layout.masters:
        return False
    master = masters[layout.masters[owner]]
    return len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1 \
        and not master["class"].startswith("CORE TIE") and not is_sequential(layout.masters[owner], master)


def chain_check(layout, masters, direction, offenders, flop, pin, net, allowed=()):
    if net is None:
        offenders.append(f"{flop} {pin}: unconnected")
        return
    if TIE_NET_NAME.match(net):
        offenders.append(f"{flop} {pin}: on tie net {net}, not on the chain")
        return
    if pin == CHAIN_OUTPUT:
        # Every load, through repeaters, is a scan input or a scan output port
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, other in layout.nets[current]:
                if (owner, other) == (flop, pin) or direction(owner, other) == "OUTPUT" or (owner, other) in allowed:
                    continue
                if owner == "PIN":
                    if not other.startswith("scan_out"):
                        offenders.append(f"{flop} {pin}: reaches port {other}")
                elif is_repeater(layout, masters, owner):
                    output = signal_pins(masters[layout.masters[owner]], "OUTPUT")[0]
                    if (owner, output) in layout.pin_net:
                        pending.append(layout.pin_net[(owner, output)])
                elif not (other == "SI" and is_sequential(layout.masters[owner], masters[layout.masters[owner]])):
                    offenders.append(f"{flop} {pin}: reaches {owner} {other}, which is no scan input")
        return
    # The driver, through repeaters, is a scan flop's output or scan_in (SI), or scan_en (SE)
    current = net
    for _ in range(64):
        drivers = [(owner, other) for owner, other in layout.nets[current]
                   if direction(owner, other) in ("OUTPUT", "PORT INPUT")]
        if len(drivers) != 1:
            offenders.append(f"{flop} {pin}: net {current} has {len(drivers)} drivers")
            return
        owner, other = drivers[0]
        if owner == "PIN":
            wanted = "scan_in" if pin == "SI" else "scan_en"
            if not other.startswith(wanted):
                offenders.append(f"{flop} {pin}: comes from port {other}, expected {wanted}")
            return
        if is_repeater(layout, masters, owner):
            current = layout.pin_net.get((owner, signal_pins(masters[layout.masters[owner]], "INPUT")[0]))
            if current is None:
                offenders.append(f"{flop} {pin}: {owner} has no input net")
                return
            continue
        if pin == "SI" and is_sequential(layout.masters[owner], masters[layout.masters[owner]]):
            return
        offenders.append(f"{flop} {pin}: comes from {owner} {other}, not from the {CHAIN_PINS[pin]}")
        return
    offenders.append(f"{flop} {pin}: more than 64 repeaters")


# Clock port of a register, through buffers and clock gates
def register_clock(layout, masters, register):
    current = layout.pin_net.get((register, CLOCK_PIN))
    for _ in range(64):
        if current is None:
            return None
        sources = [(owner, pin) for owner, pin in layout.nets.get(current, [])
                   if owner == "PIN" or masters[layout.masters[owner]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if len(sources) != 1:
            return None
        owner, pin = sources[0]
        if owner == "PIN":
            return pin
        master = masters[layout.masters[owner]]
        inputs = [p for p in signal_pins(master, "INPUT") if p == CLOCK_PIN] or signal_pins(master, "INPUT")
        if len(inputs) != 1:
            return None
        current = layout.pin_net.get((owner, inputs[0]))
    return None


# A spare flop's clock must come from a driven net that is no tie net
def clock_check(layout, masters, net, direction, offenders, flop, port):
    if net is None:
        offenders.append(f"{flop} {CLOCK_PIN}: unconnected")
        return "none"
    drivers = [(owner, pin) for owner, pin in layout.nets[net]
               if direction(owner, pin) in ("OUTPUT", "PORT INPUT")]
    names = [f"port {pin}" if owner == "PIN" else f"{owner} ({layout.masters[owner]})" for owner, pin in drivers]
    tied = any(owner != "PIN" and "TIE" in masters[layout.masters[owner]]["class"] for owner, _pin in drivers)
    if tied or TIE_NET_NAME.match(net):
        offenders.append(f"{flop} {CLOCK_PIN}: on tie net {net}")
    elif not drivers:
        offenders.append(f"{flop} {CLOCK_PIN}: net {net} has no driver")
    elif len(drivers) > 1:
        offenders.append(f"{flop} {CLOCK_PIN}: net {net} has {len(drivers)} drivers")
    else:
        # Up the tree, through buffers and clock gates, to the clock port
        current, root = net, None
        for _ in range(64):
            sources = [(owner, pin) for owner, pin in layout.nets.get(current, [])
                       if direction(owner, pin) in ("OUTPUT", "PORT INPUT")]
            if len(sources) != 1:
                break
            owner, pin = sources[0]
            if owner == "PIN":
                root = pin
                break
            master = masters[layout.masters[owner]]
            inputs = [p for p in signal_pins(master, "INPUT") if p == CLOCK_PIN] or signal_pins(master, "INPUT")
            if len(inputs) != 1 and not layout.masters[owner].startswith("ICG"):
                break
            current = layout.pin_net.get((owner, inputs[0]))
            if current is None:
                break
        if root != port:
            offenders.append(f"{flop} {CLOCK_PIN}: net {net} comes from {root or 'no clock port'}, expected {port}")
    return ", ".join(names) or "none"


if __name__ == "__main__":
    sys.exit(main())
