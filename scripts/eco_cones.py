#!/usr/bin/env python3
"""Edit list that carries a patched netlist's changed cones into a routed database.

Synthesis restructures logic that a patch did not touch, so the endpoints (register
data and clocks, memory and clock gate inputs, output ports) of the release's
synthesized netlist and the patched one are compared by the leaves that their
cones read and by their values over the same random leaf values. A changed
endpoint gets the patched netlist's cone, down to any net of the database with the
same structure. Random values can miss a change that needs many registers at given
values, so points listed with --changed (those that equivalence finds) count as
changed too, and so does every bit of an RTL vector of which one bit changed.

With --check, a finished layout's endpoints are compared with the patched
netlist's by value alone, as a quick test ahead of equivalence.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")
DRIVE = re.compile(r"x[0-9p]+f?_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x[0-9]_ASAP7_75t_(L|R|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
VECTOR_BITS = re.compile(r"(\\\[\d+\\\])+$")


def database_name(token):
    """Name in the database of a Verilog identifier or bit select."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_functions(paths):
    """Output functions of the library's logic cells, as Python expressions on ints."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = DRIVE.sub("", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "0" if text == "0" else "MASK"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|]+", expression):
                        raise SystemExit(f"{path}: cannot read the function of {cell}/{pin}: {text}")
                    functions[(cell, pin)] = compile(f"({expression}) & MASK", f"{cell}/{pin}", "eval")
    return functions


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    pins[macro] = {}
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = fields[1]
                elif fields[0] == "USE" and fields[1] in ("POWER", "GROUND") and macro and pin:
                    pins[macro].pop(pin, None)
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = None
    return pins


class Netlist:
    def __init__(self, path, lef_pins):
        self.inputs = set()
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(path, lef_pins)

    def parse(self, path, lef_pins):
        with open(path) as stream:
            tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|//[^\n]*", " ", stream.read(), flags=re.S))
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise SystemExit(f"{path}: expected '{expected}', found '{token}'")
            return token

        def net_expression():
            if tokens[position] == "{":
                take("{")
                nets = []
                while tokens[position] != "}":
                    nets.append(net_expression()[0])
                    if tokens[position] == ",":
                        take(",")
                take("}")
                return nets
            name = take()
            if tokens[position] == "[":
                take("[")
                name += "[" + take() + "]"
                take("]")
            return [database_name(name)]

        while take() != "module":
            pass
        take()
        while take() != ";":
            pass
        while tokens[position] != "endmodule":
            word = take()
            if word in ("input", "output", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while tokens[position] == ",":
                    take(",")
                    names.append(take())
                take(";")
                if word == "wire":
                    continue
                for name in names:
                    name = database_name(name)
                    bits = [name] if width is None else [
                        f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if word == "input":
                        self.inputs.update(bits)
                    else:
                        self.outputs.extend(bits)
                continue
            master = word
            name = database_name(take())
            if master not in lef_pins:
                raise SystemExit(f"{path}: {name} is a {master}, which no LEF describes")
            directions = lef_pins[master]
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = net_expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
                if len(nets) == 1 and pin in directions:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        bit = f"{pin}[{len(nets) - 1 - index}]"
                        if bit not in directions:
                            raise SystemExit(f"{path}: {master} has no pin {bit}")
                        pins[bit] = net
            take(")")
            take(";")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def cell_kind(master):
    if master.startswith("fakeram"):
        return "macro"
    if FLOP.match(master) or SCAN_FLOP.match(master):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("BUF"):
        return "buffer"
    return "logic"


class Keys:
    """Structural keys and signatures of nets, shared by both netlists so that they compare."""

    def __init__(self, functions, width):
        self.table = {}
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.leaves = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    # Share of ones, in 32nds, in each slice of a signature. Skewed slices make rare
    # conditions common, such as a counter at zero or a word of ones. In the last
    # slices each leaf draws its own skew.
    SKEWS = (16, 16, 1, 31, 3, 29, None, None)

    def leaf_signature(self, leaf):
        if leaf[0] == "undriven":
            return 0
        generator = random.Random(hashlib.sha256(repr(leaf).encode()).digest())
        size = self.width // len(self.SKEWS)
        full = (1 << size) - 1
        value = 0
        for index, skew in enumerate(self.SKEWS):
            if skew is None:
                skew = generator.choice((1, 31))
            # Bits of a 5-bit random number below the skew, plane by plane
            below = 0
            equal = full
            for bit in reversed(range(5)):
                plane = generator.getrandbits(size)
                if (skew >> bit) & 1:
                    below |= equal & ~plane & full
                    equal &= plane
                else:
                    equal &= ~plane & full
            value |= below << (index * size)
        return value

    def of_netlist(self, netlist, lef_pins):
        keys = {}
        signatures = {}
        supports = {}

        def leaf_key(net):
            if net in netlist.inputs:
                return ("port", net)
            if net not in netlist.driver:
                return ("undriven", net)
            name, pin = netlist.driver[net]
            master = netlist.instances[name][0]
            kind = cell_kind(master)
            if kind == "macro":
                return ("macro", name, pin)
            if kind == "register":
                return ("register", register_base(name), pin)
            if kind == "clock_gate":
                return ("clock_gate", name, pin)
            return None

        for start in list(netlist.driver) + list(netlist.inputs):
            if start in keys:
                continue
            stack = [(start, False)]
            on_path = set()
            while stack:
                net, expanded = stack.pop()
                if net in keys:
                    continue
                leaf = leaf_key(net)
                if leaf is not None:
                    keys[net] = self.intern(leaf)
                    signatures[net] = self.leaf_signature(leaf)
                    supports[net] = 1 << self.leaves.setdefault(leaf, len(self.leaves))
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items()
                                if lef_pins[master].get(input_pin) != "OUTPUT")
                if not expanded:
                    if net in on_path:
                        raise SystemExit(f"combinational loop through {net}")
                    on_path.add(net)
                    stack.append((net, True))
                    stack.extend((input_net, False) for _, input_net in inputs if input_net not in keys)
                    continue
                on_path.discard(net)
                if cell_kind(master) == "buffer":
                    keys[net] = keys[inputs[0][1]]
                    signatures[net] = signatures[inputs[0][1]]
                    supports[net] = supports[inputs[0][1]]
                else:
                    function = DRIVE.sub("", master)
                    keys[net] = self.intern((function, pin) + tuple((p, keys[n]) for p, n in inputs))
                    if (function, pin) not in self.functions:
                        raise SystemExit(f"no function for {master}/{pin}")
                    values = {p: signatures[n] for p, n in inputs}
                    values["MASK"] = self.mask
                    signatures[net] = eval(self.functions[(function, pin)], {"__builtins__": {}}, values)
                    support = 0
                    for _, input_net in inputs:
                        support |= supports[input_net]
                    supports[net] = support
        return keys, {net: (signatures[net], supports[net]) for net in signatures}


def endpoints(netlist, keys, lef_pins):
    """Signature and support of every endpoint, by a name that both netlists share."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = cell_kind(master)
        if kind == "register":
            base = register_base(name)
            points[("register", base, "D")] = keys.get(pins.get("D"))
            points[("register", base, "CLK")] = keys.get(pins.get("CLK"))
        elif kind in ("macro", "clock_gate"):
            for pin, net in pins.items():
                if lef_pins[master].get(pin) != "OUTPUT":
                    points[(kind, name, pin)] = keys.get(net)
    for port in netlist.outputs:
        points[("port", port)] = keys.get(port)
    return points


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, (list, tuple)):
            words.append("{" + tcl_list(item) + "}")
        else:
            if any(character in item for character in "{}\n"):
                raise SystemExit(f"name {item!r} cannot be written as a Tcl word")
            words.append("{" + item + "}")
    return " ".join(words)


def read_points(path, netlist):
    """Endpoints from the checker's names: REGISTER:data, INSTANCE.PIN or a port."""
    instances = {name for name, (master, _) in netlist.instances.items()
                 if cell_kind(master) in ("macro", "clock_gate")}
    points = []
    with open(path) as stream:
        for line in stream:
            name = line.strip()
            if not name:
                continue
            if name.endswith(":data"):
                points.append(("register", register_base(database_name("\\" + name[:-5])), "D"))
                continue
            owner, _, pin = name.rpartition(".")
            owner = database_name("\\" + owner) if owner else ""
            if owner in instances:
                kind = cell_kind(netlist.instances[owner][0])
                points.append((kind, owner, pin))
            elif name in netlist.outputs:
                points.append(("port", name))
            else:
                raise SystemExit(f"{path}: {name} is no point of the patched netlist")
    return points


def check(args, lef_pins):
    """Endpoints of a layout netlist whose signature differs from the patched netlist's."""
    patched = Netlist(args.patched, lef_pins)
    layout = Netlist(args.check, lef_pins)
    keys = Keys(read_functions(args.liberty), args.width)
    patched_points = endpoints(patched, keys.of_netlist(patched, lef_pins)[1], lef_pins)
    layout_points = endpoints(layout, keys.of_netlist(layout, lef_pins)[1], lef_pins)
    # Scan outputs are tied low in synthesis and driven by the chains in the layout.
    differing = sorted(str(point) for point, value in patched_points.items()
                       if not (point[0] == "port" and point[1].startswith("scan_out"))
                       and (layout_points.get(point) or (None,))[0] != value[0])
    for point in differing[:20]:
        print(f"eco_cones: differs {point}")
    print(f"eco_cones: {len(patched_points)} endpoints compared, {len(differing)} differ")
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="synthesized netlist of the start database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--database", help="netlist of the start database, without physical cells")
    parser.add_argument("--edits", help="edit list for the layout script")
    parser.add_argument("--check", help="netlist of a finished layout to compare with the patched one")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries for the cell functions")
    parser.add_argument("--width", type=int, default=16384, help="random values in a signature")
    parser.add_argument("--changed", help="file of points taken as changed whatever their signature, "
                        "one a line as the equivalence checker names them")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    if args.check:
        return check(args, lef_pins)
    if not (args.start and args.database and args.edits):
        parser.error("--start, --database and --edits are needed unless --check is given")
    start = Netlist(args.start, lef_pins)
    patched = Netlist(args.patched, lef_pins)
    database = Netlist(args.database, lef_pins)
    database_instances = {name: master for name, (master, _) in database.instances.items()}

    keys = Keys(read_functions(args.liberty), args.width)
    start_signatures = keys.of_netlist(start, lef_pins)[1]
    patched_keys, patched_signatures = keys.of_netlist(patched, lef_pins)
    database_keys = keys.of_netlist(database, lef_pins)[0]
    start_points = endpoints(start, start_signatures, lef_pins)
    patched_points = endpoints(patched, patched_signatures, lef_pins)
    if args.changed:
        for point in read_points(args.changed, patched):
            start_points.pop(point, None)

    # Registers by base name, in the database and in both netlists
    database_registers = {}
    for name, master in database_instances.items():
        if cell_kind(master) == "register":
            base = register_base(name)
            if base in database_registers:
                raise SystemExit(f"two registers in the database have the base name {base}")
            database_registers[base] = name
    start_registers = {register_base(name): name for name, (master, _) in start.instances.items()
                       if cell_kind(master) == "register"}
    patched_registers = {register_base(name): name for name, (master, _) in patched.instances.items()
                         if cell_kind(master) == "register"}
    if set(start_registers) != set(database_registers):
        missing = sorted(set(start_registers) ^ set(database_registers))[:5]
        raise SystemExit(f"the start netlist and the database differ in registers, e.g. {missing}")
    for name, (master, _) in patched.instances.items():
        kind = cell_kind(master)
        if kind in ("macro", "clock_gate") and name not in database_instances:
            raise SystemExit(f"{name} ({master}) is new; the ECO adds no memory or clock gate")

    removed = sorted(set(start_registers) - set(patched_registers))
    added = sorted(set(patched_registers) - set(start_registers))
    renamed = sorted(base for base in set(patched_registers) & set(start_registers)
                     if patched_registers[base] != database_registers[base])

    # Nets of the database by structure
    # The database's own netlist is read, since repair renamed nets and turned some
    # buffers into inverter pairs, so a net of the release's synthesized netlist can
    # carry another value under the same name there.
    reusable = {}
    for net, key in database_keys.items():
        if net in database.inputs or net not in database.driver:
            continue
        reusable.setdefault(key, net)

    changed = {point for point, key in patched_points.items() if start_points.get(point) != key}

    # The bits of an RTL vector share their always block, so a change to one bit
    # is taken as a change to all of them.
    vectors = {VECTOR_BITS.sub("", point[1]) for point in changed if point[0] == "register"}
    for point in patched_points:
        if point[0] == "register" and point[2] == "D" and VECTOR_BITS.sub("", point[1]) in vectors:
            changed.add(point)
    changed = sorted(changed, key=str)
    changed_ports = {point[1] for point in changed if point[0] == "port"}
    for key in [key for key, net in reusable.items() if net in changed_ports]:
        del reusable[key]

    edits = []
    built = {}
    gates = 0
    reused = set()

    # Register names once the edits are made
    current = dict(database_registers)
    for base in renamed + added:
        current[base] = patched_registers[base]

    def reference(net):
        """Net reference in the database for a net of the patched netlist."""
        if net in built:
            return built[net]
        if net in patched.inputs:
            return ("port", net)
        if net not in patched.driver:
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        kind = cell_kind(master)
        key = patched_keys[net]
        if kind == "register":
            result = ("reg", current[register_base(name)])
        elif kind == "macro":
            result = ("macro", name, pin)
        elif kind == "clock_gate":
            raise SystemExit(f"the clock of {name} reaches data at {net}")
        elif key in reusable:
            result = ("net", reusable[key])
            reused.add(reusable[key])
        elif kind == "buffer":
            result = reference(pins["A"])
        else:
            result = build_gate(net, name, pin, master, pins)
        built[net] = result
        return result

    def build_gate(net, name, pin, master, pins, output=None):
        nonlocal gates
        gates += 1
        number = gates
        if output is None:
            output = ("new", f"eco_net_{number}")
        built[net] = output
        connections = []
        for input_pin, input_net in sorted(pins.items()):
            if lef_pins[master].get(input_pin) == "OUTPUT":
                continue
            connections.append((input_pin, reference(input_net)))
        connections.append((pin, output))
        # The other output of a full or half adder serves its own net as well.
        for other_pin, other_net in pins.items():
            if other_pin != pin and lef_pins[master].get(other_pin) == "OUTPUT":
                if other_net in built:
                    raise SystemExit(f"{other_net} is built twice, once by {name}/{other_pin}")
                built[other_net] = ("new", f"eco_net_{number}_{other_pin}")
                connections.append((other_pin, built[other_net]))
        edits.append(("gate", f"eco_cell_{number}", master, connections))
        return output

    # Register names and the registers that go
    for base in renamed:
        edits.append(("rename", database_registers[base], patched_registers[base]))
    for base in removed:
        edits.append(("remove", database_registers[base]))

    # New registers as scan twins, each with the registers that share its clock net in
    # the patched netlist, from which the layout script takes the nearest leaf
    clock_members = collections.defaultdict(list)
    for base, name in patched_registers.items():
        clock_net = patched.instances[name][1].get("CLK")
        if base not in added and patched_points[("register", base, "CLK")] == start_points.get(
                ("register", base, "CLK")):
            clock_members[clock_net].append(current[base])
    for base in added:
        name = patched_registers[base]
        master, pins = patched.instances[name]
        match = FLOP.match(master)
        if not match:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        twin = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        members = clock_members.get(pins.get("CLK"), [])
        if not members:
            raise SystemExit(f"new register {name} shares its clock with no register of the database")
        edits.append(("register", name, twin, members))
        built[pins["QN"]] = ("reg", name)

    # Output ports whose driver changes give up their net first
    for port in sorted(changed_ports):
        edits.append(("port", port))

    # Changed endpoints
    counts = collections.Counter()
    for point in changed:
        kind = point[0]
        counts[kind] += 1
        if kind == "register":
            _, base, pin = point
            if base not in patched_registers:
                continue
            net = patched.instances[patched_registers[base]][1].get(pin)
            if pin == "CLK":
                if base in added:
                    continue
                members = clock_members.get(net, [])
                if not members:
                    raise SystemExit(f"register {base} moves to a clock that no register of the database has")
                edits.append(("clock", current[base], members))
                continue
            edits.append(("pin", current[base], pin, reference(net)))
        elif kind in ("macro", "clock_gate"):
            _, name, pin = point
            if pin == "CLK" or pin == "clk":
                raise SystemExit(f"the clock of {name} changes; the ECO moves no clock of a memory or clock gate")
            edits.append(("pin", name, pin, reference(patched.instances[name][1][pin])))
        else:
            port = point[1]
            if port not in patched.driver:
                raise SystemExit(f"output port {port} has no driver in the patched netlist")
            name, pin = patched.driver[port]
            master, pins = patched.instances[name]
            root = None
            if port not in built and cell_kind(master) == "logic" and patched_keys[port] not in reusable:
                build_gate(port, name, pin, master, pins, output=("port", port))
            else:
                root = reference(port)
            if root is not None and root != ("port", port):
                gates += 1
                edits.append(("gate", f"eco_cell_{gates}", "BUFx2_ASAP7_75t_R",
                              [("A", root), ("Y", ("port", port))]))

    with open(args.edits, "w") as stream:
        for edit in edits:
            stream.write(tcl_list(edit) + "\n")

    print(f"eco_cones: {len(start_registers)} registers before, {len(patched_registers)} after: "
          f"{len(removed)} removed, {len(added)} added, {len(renamed)} renamed")
    print("eco_cones: changed endpoints: " + ", ".join(f"{counts[kind]} {kind}" for kind in
                                                      ("register", "macro", "clock_gate", "port")))
    print(f"eco_cones: {gates} gates to add, {len(reused)} nets of the database reused")
    for point in changed[:40]:
        print("eco_cones: changed " + " ".join(point))
    return 0


if __name__ == "__main__":
    sys.exit(main())
