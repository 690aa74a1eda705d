#!/usr/bin/env python3
"""Map release 1.6's change onto release 1.5's spare cells and write the ECO plan."""

import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = ("Y", "QN")

# Spare kinds that can stand for each function, best first, with the pins that the
# function uses and the other inputs' levels. A gate keeps its ties where it can, so
# a kind whose free inputs already sit at the right level comes first.
FORMS = {
    "nand2": [("nand2", ("A", "B"), {}), ("aoi21", ("A1", "A2"), {"B": "low"}),
              ("oai21", ("A1", "B"), {"A2": "low"}), ("aoi22", ("A1", "A2"), {"B1": "low", "B2": "low"}),
              ("oai22", ("A1", "B1"), {"A2": "low", "B2": "low"})],
    "nor2": [("nor2", ("A", "B"), {}), ("oai21", ("A1", "A2"), {"B": "high"}),
             ("aoi21", ("A1", "B"), {"A2": "high"}), ("aoi22", ("A1", "B1"), {"A2": "high", "B2": "high"}),
             ("oai22", ("A1", "A2"), {"B1": "high", "B2": "low"})],
    "inv": [("inv", ("A",), {})],
    "buf": [("buf", ("A",), {})],
    "aoi21": [("aoi21", ("A1", "A2", "B"), {})],
    "aoi22": [("aoi22", ("A1", "A2", "B1", "B2"), {})],
    "oai21": [("oai21", ("A1", "A2", "B"), {})],
    "or2": [("mux", ("A1", "B1"), {"A2": "high", "B2": "high"})],
    "flop": [("flop", ("D",), {})],
    "pflop": [("pflop", ("D",), {})],
}
CLUSTER_GATES = 6
SPARE_INPUTS = {
    "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "buf": ("A",), "aoi21": ("A1", "A2", "B"),
    "oai21": ("A1", "A2", "B"), "aoi22": ("A1", "A2", "B1", "B2"), "oai22": ("A1", "A2", "B1", "B2"),
    "mux": ("A1", "A2", "B1", "B2"), "xor2": ("A", "B"), "flop": ("D",), "pflop": ("D",),
}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            connections = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, cell, pin):
        return self.cells[cell][1][pin]


def read_route_layers(path, names):
    """Routing layers of the named nets in a DEF."""
    layers = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            if line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                current = name if name in names else None
            if current is not None:
                layers.setdefault(current, set()).update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", line))
    return layers


def read_positions(path):
    positions = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                positions[found.group(1).replace("\\", "")] = (int(found.group(2)) / units, int(found.group(3)) / units)
    if not positions or units is None:
        sys.exit("metal_eco_plan: no placed components in %s" % path)
    return positions


class Plan:
    def __init__(self, netlist, positions, avoid=()):
        self.netlist = netlist
        self.avoid = set(avoid)
        self.positions = positions
        self.spares = {}
        for name, (master, connections) in netlist.cells.items():
            found = SPARE_NAME.match(name)
            if found and found.group(2) in SPARE_INPUTS:
                self.spares[name] = (int(found.group(1)), found.group(2))
        self.used = {}
        self.new_nets = {}
        self.tap_points = {}
        self.moves = []
        self.gates = []

    def where(self, net):
        if net in self.tap_points:
            return self.tap_points[net]
        if net in self.new_nets:
            return self.positions[self.new_nets[net]]
        cell, _ = self.netlist.driver[net]
        return self.positions[cell]

    def tie(self, spare, level):
        number = self.spares[spare][0]
        return "spare_%02d_%s" % (number, level)

    def gate(self, function, output, inputs, unit, anchors=(), near=None):
        """Take the best free spare for a function of the input nets, driving net output."""
        points = [self.where(net) for net in inputs] + list(anchors)
        best = None
        for kind, pins, ties in FORMS[function]:
            for spare, (number, spare_kind) in self.spares.items():
                if spare_kind != kind or spare in self.used or spare in self.avoid:
                    continue
                if near is not None and number not in near:
                    continue
                # Pins of many changed gates in one cluster crowd the router's ways in
                if sum(1 for used in self.used if self.spares[used][0] == number) >= CLUSTER_GATES:
                    continue
                x, y = self.positions[spare]
                cost = sum(abs(x - px) + abs(y - py) for px, py in points)
                # A plain cell wins over a complex one with re-tied inputs at up to 3 um more
                cost += 6.0 * FORMS[function].index((kind, pins, ties))
                if best is None or (cost, spare) < best[0]:
                    best = ((cost, spare), spare, kind, pins, ties)
        if best is None:
            sys.exit("metal_eco_plan: no free spare for %s (%s)" % (function, output))
        _, spare, kind, pins, ties = best
        self.used[spare] = (function, unit)
        connections = self.netlist.cells[spare][1]
        for pin, net in zip(pins, inputs):
            self.moves.append((spare, pin, connections[pin], net))
        for pin, level in ties.items():
            tie_net = self.tie(spare, level)
            if connections[pin] != tie_net:
                self.moves.append((spare, pin, connections[pin], tie_net))
        output_pin = "QN" if kind in ("flop", "pflop") else "Y"
        if kind not in ("flop", "pflop"):
            if connections.get(output_pin):
                sys.exit("metal_eco_plan: spare %s already drives %s" % (spare, connections[output_pin]))
            self.moves.append((spare, output_pin, "", output))
            self.new_nets[output] = spare
        self.gates.append((unit, spare, self.netlist.cells[spare][0], function, output, inputs))
        return spare

    def rename(self, net, name):
        """Give a new net the name that the plan's later gates use."""
        self.new_nets[name] = self.new_nets.pop(net)
        self.moves = [(cell, pin, old, name if new == net else new) for cell, pin, old, new in self.moves]
        self.gates = [(unit, spare, master, function, name if output == net else output,
                       [name if item == net else item for item in inputs])
                      for unit, spare, master, function, output, inputs in self.gates]

    def move(self, cell, pin, net):
        old = self.netlist.net(cell, pin)
        self.moves.append((cell, pin, old, net))

    def tree(self, leaves, unit, name, anchors=()):
        """AND of literals, each leaf given as (net, inverted): NOR and NAND levels by location."""
        nodes = [(net, inverted) for net, inverted in leaves]
        level = 0
        while len(nodes) > 1 and len({inverted for _, inverted in nodes}) < len(nodes):
            level += 1
            nodes.sort(key=lambda node: self.where(node[0]))
            pending = list(nodes)
            nodes = []
            while len(pending) > 1:
                first = pending.pop(0)
                partner = min((node for node in pending if node[1] == first[1]),
                              key=lambda node: sum(abs(a - b) for a, b in zip(self.where(node[0]), self.where(first[0]))),
                              default=None)
                if partner is None:
                    nodes.append(first)
                    continue
                pending.remove(partner)
                output = "eco_%s_%d_%d" % (name, level, len(nodes))
                self.gate("nor2" if first[1] else "nand2", output, [first[0], partner[0]], unit, anchors=anchors)
                nodes.append((output, not first[1]))
            nodes.extend(pending)
        return nodes


def cycles_saturation(plan):
    netlist = plan.netlist
    counter = "u_scheduler.window_cycles[%d]$_SDFFE_PP0P_"
    count_qn = [netlist.net(counter % bit, "QN") for bit in range(32)]

    # A counter bit whose net climbs above M5 runs far, and a branch taken near its
    # driver would join it on M6 or M7, so such a bit is tapped at its far end.
    for net, layers in read_route_layers(plan.def_file, set(count_qn)).items():
        if any(int(layer[1:]) > 5 for layer in layers):
            driver = plan.positions[netlist.driver[net][0]]
            far = max((plan.positions[cell] for cell, _ in netlist.loads[net]),
                      key=lambda point: abs(point[0] - driver[0]) + abs(point[1] - driver[1]))
            plan.tap_points[net] = far
    entered_leaf_qn = netlist.net("u_scheduler.entered_leaf$_SDFF_PP0_", "QN")

    # Nets of release 1.5's routed netlist, by function
    not_counting = "_045333_"        # !(window_now && run), AO21 of the counter's enable
    clear = "_041113_"               # !rst_n || accept_start
    accept_start = "_031915_"
    capture_enable = "_031518_"      # done_rise_p || APB reset, enable of cycles_p
    apb_in_reset = "net6070"         # APB reset, as cycles_p's D logic takes it
    read_qualifier = "_031526_"      # !(respond && !pwrite && !reset) or a word of 16 to 23
    not_status = "_022321_"          # !sel_status
    status_others_n = "_048863_"     # inverse of prdata[16]'s next state without the new bit
    for net in (not_counting, clear, accept_start, capture_enable, apb_in_reset, read_qualifier, not_status,
                status_others_n):
        if net not in netlist.driver:
            sys.exit("metal_eco_plan: net %s is not in the netlist" % net)

    # Registers first, each with the gate at its D in its own cluster
    status_flop = "u_apb_regs.prdata[16]$_SDFFE_PP0P_"
    flag = plan.gate("flop", None, [], "scheduler", anchors=[plan.where(count_qn[0])])
    flag_qn = netlist.net(flag, "QN")
    sticky = plan.gate("flop", None, [], "scheduler", anchors=[plan.positions[flag]])
    sticky_qn = netlist.net(sticky, "QN")
    captured = plan.gate("pflop", None, [], "cdc", anchors=[plan.positions[status_flop], plan.where(capture_enable)])
    captured_qn = netlist.net(captured, "QN")
    plan.new_nets["eco_at_max_next_n"] = flag
    plan.new_nets["eco_saturated_set_n"] = sticky
    plan.new_nets["eco_saturated_new_n"] = captured
    plan.new_nets["eco_capture_n"] = captured
    plan.gate("aoi21", "eco_at_max_d", [flag_qn, "eco_at_max_next_n", clear], "scheduler",
              anchors=[plan.positions[flag]] * 3)
    plan.moves.append((flag, "D", netlist.net(flag, "D"), "eco_at_max_d"))
    plan.gate("aoi21", "eco_saturated_d", [sticky_qn, "eco_saturated_set_n", accept_start], "scheduler",
              anchors=[plan.positions[sticky]] * 3)
    plan.moves.append((sticky, "D", netlist.net(sticky, "D"), "eco_saturated_d"))
    plan.gate("aoi22", "eco_saturated_p_d", [capture_enable, "eco_saturated_new_n", "eco_capture_n", captured_qn],
              "cdc", anchors=[plan.positions[captured]] * 3)
    plan.moves.append((captured, "D", netlist.net(captured, "D"), "eco_saturated_p_d"))
    for net in ("eco_at_max_next_n", "eco_saturated_set_n", "eco_saturated_new_n", "eco_capture_n"):
        del plan.new_nets[net]

    # Flag: cycles_at_max, and the hold of bit 0's carry and next state
    plan.gate("inv", "eco_at_max", [flag_qn], "scheduler")
    chain_pins = [(cell, pin) for cell, pin in netlist.loads[count_qn[0]] if pin != "SI"]
    plan.gate("or2", "eco_bit0_hold_n", [count_qn[0], "eco_at_max"], "scheduler",
              anchors=[plan.positions[cell] for cell, _ in chain_pins])
    for cell, pin in chain_pins:
        plan.move(cell, pin, "eco_bit0_hold_n")

    # Detector of 2^32 - 2 while counting, east and west halves of the counter
    east_bits = [bit for bit in range(1, 32) if plan.where(count_qn[bit])[0] > 200]
    print("metal_eco_plan: east bits %s" % " ".join(map(str, east_bits)))
    west_bits = [bit for bit in range(1, 32) if bit not in east_bits]
    # Each half is reduced as far as its polarities allow, and what is left of the east
    # half goes west through a spare buffer.
    east = plan.tree([(count_qn[bit], True) for bit in east_bits], "scheduler", "east")
    west = plan.tree([(count_qn[bit], True) for bit in west_bits] + [(not_counting, True)], "scheduler", "west")
    for number, (net, inverted) in enumerate(east):
        plan.gate("buf", "eco_east_%d" % number, [net], "scheduler")
        west.append(("eco_east_%d" % number, inverted))
    nodes = plan.tree(west, "scheduler", "ones", anchors=[plan.positions[flag]] * 2)
    if len(nodes) != 1:
        sys.exit("metal_eco_plan: the detector does not reduce to one net")
    ones, ones_inverted = nodes[0]
    if ones_inverted:
        plan.gate("inv", "eco_ones_counting", [ones], "scheduler")
    else:
        plan.rename(ones, "eco_ones_counting")
    plan.gate("nand2", "eco_at_max_next_n", ["eco_ones_counting", count_qn[0]], "scheduler",
              anchors=[plan.positions[flag]])

    # Sticky: cycles_saturated
    plan.gate("nor2", "eco_leaf_counting", [entered_leaf_qn, not_counting], "scheduler")
    plan.gate("nand2", "eco_saturated_set_n", ["eco_leaf_counting", "eco_at_max"], "scheduler",
              anchors=[plan.positions[sticky]])

    # Crossing: cycles_saturated_p, loaded with cycles_p
    plan.gate("nor2", "eco_saturated_new", [sticky_qn, apb_in_reset], "cdc", anchors=[plan.positions[captured]])
    plan.gate("inv", "eco_saturated_new_n", ["eco_saturated_new"], "cdc", anchors=[plan.positions[captured]])
    plan.gate("inv", "eco_capture_n", [capture_enable], "cdc", anchors=[plan.positions[captured]])

    # STATUS bit 16
    plan.gate("or2", "eco_status_read_n", [read_qualifier, not_status], "apb_regs",
              anchors=[plan.positions[status_flop]])
    plan.gate("oai21", "eco_status_16_d", ["eco_status_read_n", captured_qn, status_others_n], "apb_regs",
              anchors=[plan.positions[status_flop]])
    plan.move(status_flop, "D", "eco_status_16_d")
    return {"cycles_at_max": flag, "cycles_saturated": sticky, "cycles_saturated_p": captured}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--avoid", help="spares that the plan leaves out, one a line with its reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    avoid = []
    if args.avoid:
        avoid = [line.split()[0] for line in open(args.avoid) if line.strip() and not line.startswith("#")]
    netlist = Netlist(args.netlist)
    for spare in avoid:
        if spare not in netlist.cells:
            sys.exit("metal_eco_plan: %s to avoid is not in the netlist" % spare)
    plan = Plan(netlist, read_positions(args.def_file), avoid)
    plan.def_file = args.def_file
    registers = cycles_saturation(plan)

    changed = set()
    for cell, pin, old, new in plan.moves:
        changed.update(net for net in (old, new) if net)
    with open(args.out, "w") as out:
        out.write("# Written by scripts/metal_eco_plan.py from release 1.5's final netlist and DEF.\n")
        out.write("# gate: unit, spare, cell, function, output <- inputs\n")
        for unit, spare, master, function, output, inputs in plan.gates:
            out.write("gate %s %s %s %s %s %s\n" % (unit, spare, master, function, output or "-", " ".join(inputs) or "-"))
        out.write("# register: the change's register and the spare flop that holds it\n")
        for register, spare in registers.items():
            out.write("register %s %s\n" % (register, spare))
        out.write("# connect: cell, pin, net before, net after\n")
        for cell, pin, old, new in plan.moves:
            out.write("connect %s %s %s %s\n" % (cell, pin, old or "-", new))
        out.write("# nets whose pins change, with the top layer of their wires in release 1.5\n")
        layers = read_route_layers(args.def_file, changed)
        for net in sorted(changed):
            top = max(layers.get(net, ()), key=lambda layer: int(layer[1:]), default="-")
            out.write("net %s %s\n" % (net, top))
    units = {}
    for unit, spare, master, function, output, inputs in plan.gates:
        flop = function in ("flop", "pflop")
        units.setdefault(unit, [0, 0])[1 if flop else 0] += 1
    for unit, (gates, flops) in sorted(units.items()):
        print("metal_eco_plan: %s %d gates, %d flops" % (unit, gates, flops))
    clusters = sorted({plan.spares[spare][0] for spare in plan.used})
    print("metal_eco_plan: %d spares of %d clusters, %d pin moves, %d nets change" %
          (len(plan.used), len(clusters), len(plan.moves), len(changed)))


if __name__ == "__main__":
    main()
