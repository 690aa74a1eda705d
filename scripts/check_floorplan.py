#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow settings to the layout targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_MASTERS = {"fakeram_256x128": 4, "fakeram7_64x256": 4}
MACRO_ORIENTATIONS = {"N", "FN"}
CHANNEL_UM = 10.0
KEEPOUT_UM = 4.0
SCAN_CHAINS = 16
PCLK_CHAIN = 15
TOP_SIGNAL_LAYER = 7
MIDDLE_BAND = 0.05

WEST_PORTS = re.compile(r"row_")
EAST_PORTS = re.compile(r"dig_")
NORTH_WEST_PORTS = re.compile(r"(apb_|scan_|pclk$|presetn$)")
MIDDLE_PORTS = {"clk", "rst_n"}


class CannotRun(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# LEF: sizes, classes, pin directions and the signal pin shapes of blocks
def read_lefs(paths):
    masters = {}
    tech = {"grid": None, "sites": {}}
    for path in paths:
        master = None
        site = None
        pin = None
        in_port = False
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    tech["grid"] = float(words[1])
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master is None and site:
                    tech["sites"][site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = {"size": None, "class": "", "pins": {}, "shapes": []}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is master:
                    master = None
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT" and pin["use"] == "SIGNAL":
                    master["shapes"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and in_port:
                    in_port = False
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
    return masters, tech


# DEF: outline, rows, components, pins, blockages and nets
def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "units": 1000}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CannotRun(f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        design["rows"].append((site, x, y, count_x, count_y, step_x, step_y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "origin": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["origin"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(v) for v in words[index + 1:index + 5])
        design["components"][words[1]] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "rect": None, "origin": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                numbers = [int(v) for v in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", v)]
                pin["rect"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["origin"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin

    for statement in section("BLOCKAGES").split(";"):
        words = statement.split()
        if "PLACEMENT" not in words or "SOFT" in words or "PARTIAL" in words:
            continue
        numbers = [int(v) for v in words if re.fullmatch(r"-?\d+", v)]
        if len(numbers) >= 4:
            design["blockages"].append(tuple(numbers[:4]))

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][words[1]] = [(owner, name) for owner, name in terms]
    return design


def transform(rect, origin, orient, size, units):
    """Master-frame rectangle in um to placed DEF units, for N, FN, S and FS."""
    width, height = size
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    ox, oy = origin
    return (ox + round(x1 * units), oy + round(y1 * units), ox + round(x2 * units), oy + round(y2 * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def bounding_box(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def placed_box(component, masters, units):
    size = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        size = (size[1], size[0])
    x, y = component["origin"]
    return (x, y, x + round(size[0] * units), y + round(size[1] * units))


def is_tap(master):
    return "WELLTAP" in master["class"] or "ENDCAP" in master["class"]


def row_boxes(design, sites):
    """Rows as boxes. The core is their bounding box, since no macro fills a corner."""
    units = design["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotRun(f"site {site} is in no LEF")
        width, height = (round(v * units) for v in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def utilization(design, masters, sites):
    units = design["units"]
    core = bounding_box(row_boxes(design, sites))
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if is_tap(master):
            continue
        used += master["size"][0] * master["size"][1]
    core_um2 = area(core) / units / units
    return 100.0 * used / core_um2, core


# Netlist view for the chains: pins of each instance and the driver of each net
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.ports = {}
        self.port_net = {}
        for net, terms in design["nets"].items():
            for owner, pin in terms:
                if owner == "PIN":
                    self.ports.setdefault(net, []).append(pin)
                    self.port_net[pin] = net
                    continue
                self.net_of[(owner, pin)] = net
                master = masters[design["components"][owner]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (owner, pin)

    def signal_inputs(self, instance):
        master = self.masters[self.design["components"][instance]["master"]]
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def clock_root(self, net):
        for _ in range(200):
            if net in self.ports:
                return self.ports[net][0]
            if net not in self.driver:
                return None
            instance, _pin = self.driver[net]
            inputs = self.signal_inputs(instance)
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None or (instance, follow) not in self.net_of:
                return None
            net = self.net_of[(instance, follow)]
        return None

    def reaches(self, net, target):
        """True if net is target, or is driven from it through single-input cells."""
        if net is None or target is None:
            return False
        for _ in range(200):
            if net == target:
                return True
            if net not in self.driver:
                return False
            instance, _pin = self.driver[net]
            inputs = self.signal_inputs(instance)
            if len(inputs) != 1 or "CLK" in inputs or (instance, inputs[0]) not in self.net_of:
                return False
            net = self.net_of[(instance, inputs[0])]
        return False


def check_chains(failures, design, masters, chain_path):
    chains = {}
    with open(chain_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                chains.setdefault(int(words[0]), []).append(words[1])
    failures.check(sorted(chains) == list(range(SCAN_CHAINS)),
                   f"scan chains: expected {SCAN_CHAINS} numbered 0 to {SCAN_CHAINS - 1}, found {sorted(chains)}")
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    listed = [flop for flops in chains.values() for flop in flops]
    failures.check(len(listed) == len(set(listed)), "scan chains: a flop is listed twice")
    failures.check(set(listed) == scan_flops,
                   f"scan chains: {len(scan_flops - set(listed))} scan flops are on no chain, "
                   f"{len(set(listed) - scan_flops)} listed names are no scan flop")
    for chain, flops in sorted(chains.items()):
        expected = "pclk" if chain == PCLK_CHAIN else "clk"
        wrong = [flop for flop in flops if flop in scan_flops
                 and netlist.clock_root(netlist.net_of.get((flop, "CLK"))) != expected]
        failures.check(not wrong, f"scan chain {chain}: {len(wrong)} flops not on {expected}, such as {wrong[:3]}")
        source = netlist.port_net.get(f"scan_in[{chain}]")
        for flop in flops:
            if flop not in scan_flops:
                continue
            scan_input = netlist.net_of.get((flop, "SI"))
            if not failures.check(scan_input is not None and source is not None and netlist.reaches(scan_input, source),
                                  f"scan chain {chain}: SI of {flop} is not driven from net {source}"):
                break
            source = netlist.net_of.get((flop, "QN"))
        else:
            failures.check(netlist.reaches(netlist.port_net.get(f"scan_out[{chain}]"), source),
                           f"scan chain {chain}: scan_out[{chain}] is not driven by its last flop")
    return chains


def routing_layers(flow_dir):
    values = {}
    calls = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                assignment = re.match(r"set\s+(?:::)?(\w+)\s+(\S+)$", line)
                if assignment:
                    values[assignment.group(1)] = assignment.group(2)
                if line.startswith("set_routing_layers"):
                    calls.append((path, line))
    ranges = []
    for path, line in calls:
        for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
            name = re.fullmatch(r"\$(?:::)?(\w+)", value)
            if name:
                value = values.get(name.group(1), value)
            ranges.append((path, option, value))
    return ranges


def main():
    layout_dir = os.environ.get("LAYOUT_DIR", "build/layout")
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when every target holds, 1 when one is missed, 2 when the check cannot run.")
    parser.add_argument("--floorplan", default=os.path.join(layout_dir, "1_floorplan.def"),
                        help="DEF of the floorplan stage")
    parser.add_argument("--placed", default=os.path.join(layout_dir, "5_repair.def"),
                        help="DEF of the placed and repaired design")
    parser.add_argument("--chains", default=os.path.join(layout_dir, "scan_chains.txt"),
                        help="chain list of the stitch stage: chain number and flop, one flop a line")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF files (default: every LEF of the platform)")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="a later release at release 1.0's frozen outline: its smaller netlist may "
                             "start under the target, never over it")
    parser.add_argument("--spares", default=None,
                        help="DEF of the spare stage: its spare cells (spare_*) count into the starting "
                             "utilization, which must then stay at the target or under it")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    for path in [args.floorplan, args.placed, args.chains, args.flow] + lefs + ([args.spares] if args.spares else []):
        if not os.path.exists(path):
            raise CannotRun(f"{path} is missing")
    if not lefs:
        raise CannotRun("no LEF files")
    masters, tech = read_lefs(lefs)
    if tech["grid"] is None:
        raise CannotRun("no MANUFACTURINGGRID in the LEF files")
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    for design, path in ((floorplan, args.floorplan), (placed, args.placed)):
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise CannotRun(f"{path}: masters without a LEF: {sorted(unknown)[:5]}")
        if not design["rows"]:
            raise CannotRun(f"{path}: no rows")
    failures = Failures()
    units = placed["units"]

    # Utilization and aspect at the floorplan
    used, core = utilization(floorplan, masters, tech["sites"])
    print(f"utilization at the floorplan: {used:.2f}% (target {UTILIZATION_TARGET}%)")
    if args.frozen_outline:
        failures.check(used <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE,
                       f"utilization {used:.2f}% is over {UTILIZATION_TARGET}% by more than {UTILIZATION_TOLERANCE} point")
    else:
        failures.check(abs(used - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                       f"utilization {used:.2f}% is not within {UTILIZATION_TOLERANCE} point of {UTILIZATION_TARGET}%")
    if args.spares:
        spared = read_def(args.spares)
        spare_area = 0.0
        for name, component in spared["components"].items():
            if name.startswith("spare_"):
                if component["master"] not in masters:
                    raise CannotRun(f"{args.spares}: {component['master']} has no LEF")
                size = masters[component["master"]]["size"]
                spare_area += size[0] * size[1]
        if spare_area == 0.0:
            raise CannotRun(f"{args.spares}: no spare cells")
        core_um2 = area(core) / units / units
        with_spares = used + 100.0 * spare_area / core_um2
        print(f"spare cells: {spare_area:.1f} um2, utilization with them: {with_spares:.2f}% (at most {UTILIZATION_TARGET}%)")
        failures.check(with_spares <= UTILIZATION_TARGET,
                       f"utilization with the spare cells {with_spares:.2f}% is over {UTILIZATION_TARGET}%")
    die = floorplan["die"]
    for name, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        print(f"{name}: {(box[2] - box[0]) / units:.2f} x {(box[3] - box[1]) / units:.2f} um, aspect {ratio:.4f}")
        failures.check(abs(ratio - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                       f"{name} aspect {ratio:.4f} is not 3:2")
    placed_used, placed_core = utilization(placed, masters, tech["sites"])
    print(f"utilization after repair: {placed_used:.2f}%")
    failures.check(placed_core == core, "the placed design has another core than the floorplan")

    # Macros
    macros = {name: c for name, c in placed["components"].items() if "BLOCK" in masters[c["master"]]["class"]}
    counts = {}
    for component in macros.values():
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    failures.check(counts == MACRO_MASTERS, f"macros: expected {MACRO_MASTERS}, found {counts}")
    boxes = {name: placed_box(c, masters, units) for name, c in macros.items()}
    grid = round(tech["grid"] * units)
    if grid < 1 or abs(grid - tech["grid"] * units) > 1e-6:
        raise CannotRun(f"the manufacturing grid is no whole number of DEF units ({units} a micron)")
    for name, component in sorted(macros.items()):
        box = boxes[name]
        master = masters[component["master"]]
        failures.check(component["status"] in ("FIXED", "FIRM"), f"{name}: not fixed")
        failures.check(component["orient"] in MACRO_ORIENTATIONS, f"{name}: orientation {component['orient']}")
        failures.check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"{name}: outside the core")
        failures.check(component["origin"][0] % grid == 0 and component["origin"][1] % grid == 0,
                       f"{name}: off the manufacturing grid")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                failures.items.append(f"{name}: overlaps {other}")
        if component["orient"] not in MACRO_ORIENTATIONS:
            continue
        shapes = [transform(s, component["origin"], component["orient"], master["size"], units)
                  for s in master["shapes"]]
        if not failures.check(shapes, f"{name}: no signal pins in its LEF"):
            continue
        pins = bounding_box(shapes)
        if pins[2] - pins[0] > (box[2] - box[0]) / 2:
            failures.items.append(f"{name}: signal pins do not lie on one vertical edge")
            continue
        facing_west = abs(pins[0] - box[0]) < abs(pins[2] - box[2])
        reach = round(CHANNEL_UM * units)
        if facing_west:
            channel = (box[0] - reach, box[1], box[0], box[3])
            keepout = (box[0] - round(KEEPOUT_UM * units), box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + reach, box[3])
            keepout = (box[2], box[1], box[2] + round(KEEPOUT_UM * units), box[3])
        side = "west" if facing_west else "east"
        failures.check(channel[0] >= core[0] and channel[2] <= core[2],
                       f"{name}: the {CHANNEL_UM} um channel in front of its pins ({side}) leaves the core")
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(channel, other_box)]
        failures.check(not blocked, f"{name}: the channel in front of its pins ({side}) holds {blocked}")
        covered = any(b[0] <= keepout[0] + 1 and b[2] >= keepout[2] - 1 and b[1] <= keepout[1] and b[3] >= keepout[3]
                      for b in placed["blockages"])
        failures.check(covered, f"{name}: no hard placement blockage of {KEEPOUT_UM} um in front of its pins")

    # Keep-outs: blockages and macro halos hold no standard cell
    keepouts = list(placed["blockages"])
    for name, component in macros.items():
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            box = boxes[name]
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component["origin"] is None:
            continue
        cell = placed_box(component, masters, units)
        if any(overlap(cell, keepout) for keepout in keepouts):
            intruders.append(name)
    failures.check(not intruders, f"keep-outs: {len(intruders)} cells inside, such as {intruders[:3]}")
    unplaced = [n for n, c in placed["components"].items() if c["status"] is None]
    failures.check(not unplaced, f"{len(unplaced)} components are not placed, such as {unplaced[:3]}")

    # Pins on their sides
    queue_west = min((boxes[n][0] for n, c in macros.items() if c["master"] == "fakeram7_64x256"), default=die[2])
    middle = (die[0] + die[2]) / 2
    misplaced = {}
    for port, pin in sorted(placed["pins"].items()):
        if port in ("VDD", "VSS"):
            continue
        if pin["origin"] is None or pin["rect"] is None:
            misplaced.setdefault("not placed", []).append(port)
            continue
        left = pin["origin"][0] + pin["rect"][0]
        right = pin["origin"][0] + pin["rect"][2]
        north = pin["origin"][1] + pin["rect"][3] >= die[3]
        if WEST_PORTS.match(port):
            rule, holds = "not on the west edge", left <= die[0]
        elif EAST_PORTS.match(port):
            rule, holds = "not on the east edge", right >= die[2]
        elif port in MIDDLE_PORTS:
            centre = (left + right) / 2
            rule, holds = "not at the middle of the north edge", \
                north and abs(centre - middle) <= MIDDLE_BAND * (die[2] - die[0])
        elif NORTH_WEST_PORTS.match(port):
            rule, holds = "not on the north edge west of the level queues", north and right < queue_west
        else:
            rule, holds = "of no interface with a side", False
        if not holds:
            misplaced.setdefault(rule, []).append(port)
    for rule, ports in misplaced.items():
        failures.items.append(f"pins: {len(ports)} {rule}, such as {ports[:4]}")

    # Scan chains
    check_chains(failures, placed, masters, args.chains)

    # Routing layers of the flow
    ranges = routing_layers(args.flow)
    failures.check(ranges, f"{args.flow}: no set_routing_layers, so the router would choose the layers")
    for path, option, value in ranges:
        match = re.fullmatch(r"M(\d+)-M(\d+)", value)
        if failures.check(match, f"{path}: routing layers -{option} {value} are not a range Mn-Mm"):
            failures.check(int(match.group(2)) <= TOP_SIGNAL_LAYER,
                           f"{path}: -{option} {value} enables a layer above M{TOP_SIGNAL_LAYER}")

    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check: " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"floorplan check cannot run: {error}")
        sys.exit(2)
