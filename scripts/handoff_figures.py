#!/usr/bin/env python3
"""Timing models against the block's own paths, and the clock figures, for the hand-off."""

import argparse
import bisect
import re
import sys

LIMIT_PS = 5.0

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


# Liberty
def liberty_tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)
        elif match.group(2):
            yield match.group(2)
        elif match.group(3):
            yield match.group(3)
    if text[position:].strip():
        raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")


def liberty_groups(tokens, position=0):
    """Groups as (name, arguments, attributes, subgroups) up to the closing brace."""
    attributes, groups = {}, []
    while position < len(tokens) and tokens[position] != "}":
        name, mark = tokens[position], tokens[position + 1]
        position += 2
        if mark == ":":
            end = tokens.index(";", position)
            attributes[name] = " ".join(tokens[position:end])
            position = end + 1
            continue
        if mark != "(":
            raise ValueError(f"unexpected {mark!r} after {name!r}")
        end = tokens.index(")", position)
        arguments = [token for token in tokens[position:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            inner_attributes, inner_groups, position = liberty_groups(tokens, position + 1)
            groups.append((name, arguments, inner_attributes, inner_groups))
            position += 1
        else:
            attributes[name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return attributes, groups, position


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def interpolate(axis, values, x):
    """Linear within the table and along its end segments beyond it, as timers read NLDM."""
    if len(axis) == 1:
        return values[0]
    low = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + (values[low + 1] - values[low]) * share


class MissingArc(KeyError):
    def __str__(self):
        return self.args[0]


class TimingModel:
    def __init__(self, path):
        with open(path) as stream:
            tokens = list(liberty_tokens(stream.read()))
        _, groups, _ = liberty_groups(tokens)
        if len(groups) != 1 or groups[0][0] != "library":
            raise ValueError(f"{path}: no library group")
        self.path = path
        self.templates = {}
        self.pins = {}
        cells = []
        for name, arguments, attributes, inner in groups[0][3]:
            if name == "lu_table_template":
                self.templates[arguments[0]] = attributes
            elif name == "cell":
                cells.append(inner)
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, expected one")
        self.collect(cells[0])

    def collect(self, groups):
        for name, arguments, attributes, inner in groups:
            if name == "pin":
                self.pins[arguments[0]] = (attributes, inner)
            elif name == "bus":
                self.collect(inner)

    def capacitance(self, pin):
        return float(self.pins[pin][0]["capacitance"])

    def lookup(self, table, point):
        _, arguments, attributes, _ = table
        rows = [numbers(row) for row in attributes["values"]]
        if arguments[0] == "scalar":
            return rows[0][0]
        template = self.templates[arguments[0]]
        variables = [template.get("variable_1"), template.get("variable_2")]
        first = numbers(attributes.get("index_1", template.get("index_1"))[0])
        if variables[1] is None:
            return interpolate(first, rows[0], point[variables[0]])
        second = numbers(attributes.get("index_2", template.get("index_2"))[0])
        column = [interpolate(second, row, point[variables[1]]) for row in rows]
        return interpolate(first, column, point[variables[0]])

    def tables(self, pin, related, timing_type, table, early=None):
        """The named tables of the pin's arcs from the related pin."""
        if pin not in self.pins:
            raise MissingArc(f"no pin {pin}")
        found = []
        for name, _, attributes, inner in self.pins[pin][1]:
            if name != "timing" or attributes.get("related_pin") != related:
                continue
            if attributes.get("timing_type") != timing_type:
                continue
            # The writer puts the early arc of an output in the group with an sdf_cond
            if early is not None and ("sdf_cond" in attributes) != early:
                continue
            found += [group for group in inner if group[0] == table]
        if not found:
            side = "" if early is None else ("early " if early else "late ")
            raise MissingArc(f"no {side}{timing_type} {table} arc from {related} at {pin}")
        return found

    def arc(self, pin, related, timing_type, table, point, early=None):
        """Worst value of the named table over the pin's matching arcs."""
        values = [self.lookup(group, point) for group in self.tables(pin, related, timing_type, table, early)]
        return min(values) if early else max(values)


# Block figures
def read_figures(path):
    records = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0]:
                records.append((fields[0], dict(field.split("=", 1) for field in fields[1:])))
    return records


def cell_derates(sdc_files):
    """Global cell delay derates of the constraints, which the cluster's timer puts on the model's delay arcs."""
    derates = {"early": [], "late": []}
    for path in sdc_files:
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].split()
                if not words or words[0] != "set_timing_derate":
                    continue
                options = {word for word in words[1:] if word.startswith("-")}
                values = [word for word in words[1:] if not word.startswith("-")]
                if len(values) != 1:
                    continue
                if options & {"-net_delay", "-cell_check", "-clock"}:
                    continue
                for side in ("early", "late"):
                    if "-" + side in options:
                        derates[side].append(float(values[0]))
    found = {}
    for side, values in derates.items():
        if len(set(values)) > 1:
            raise ValueError(f"the constraints set several global {side} cell derates: {sorted(set(values))}")
        found[side] = values[0] if values else 1.0
    return found


def explained_differences(path):
    """Rows of the document's table of explained differences: (interface, check, corner, port) to a range in ps."""
    head = ["Interface", "Check", "Corner", "Port", "Range (ps)"]
    with open(path) as stream:
        lines = stream.read().splitlines()
    found = {}
    tables = 0
    for index, line in enumerate(lines[:-2]):
        if not re.fullmatch(r"=+( +=+)+", line) or not lines[index + 1].startswith("Interface"):
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        def cells(text):
            return [text[start:end if number < len(spans) - 1 else None].strip()
                    for number, (start, end) in enumerate(spans)]
        if cells(lines[index + 1]) != head:
            continue
        tables += 1
        for row in lines[index + 3:]:
            if re.fullmatch(r"=+( +=+)+", row):
                break
            interface, check, corner, port, bounds = cells(row)
            match = re.fullmatch(r"(-?[0-9.]+) to (-?[0-9.]+)", bounds)
            if not match:
                raise ValueError(f"{path}: range {bounds!r} is not 'LOW to HIGH'")
            found[(interface, check, corner, port)] = (float(match.group(1)), float(match.group(2)))
    if tables != 1:
        raise ValueError(f"{path}: {tables} tables of explained differences, expected one")
    return found


def model_figure(model, record, derates):
    """The model's arc for the block's path, read at the block's slews and load."""
    port, clock, edge = record["port"], record["clock"], record["edge"]
    clock_slew, port_slew = float(record["clock_slew"]), float(record["port_slew"])
    check = record["check"]
    if check in ("setup", "hold"):
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": port_slew}
        value = model.arc(port, clock, f"{check}_rising", f"{edge}_constraint", point)
        return value, value
    # The output pin's capacitance in the model is the block's own net, which the
    # cluster's timer adds to the load it reads the table at.
    load = model.capacitance(port) + float(record["load"])
    point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
    value = model.arc(port, clock, "rising_edge", f"cell_{edge}", point, early=check == "early")
    return value, value * derates[check]


def scan_bits(ranges):
    """Clock of every scan bit from CLOCK=FIRST-LAST ranges."""
    clocks = {}
    for text in ranges:
        match = re.fullmatch(r"(\w+)=([0-9]+)(?:-([0-9]+))?", text)
        if not match:
            raise ValueError(f"scan clock range {text!r} is not CLOCK=FIRST-LAST")
        first = int(match.group(2))
        for bit in range(first, int(match.group(3) or first) + 1):
            clocks[bit] = match.group(1)
    return clocks


def scan_enable(text):
    """Scan enable port and its clock from PORT=CLOCK."""
    match = re.fullmatch(r"(\w+)=(\w+)", text)
    if not match:
        raise ValueError(f"scan enable {text!r} is not PORT=CLOCK")
    return match.group(1), match.group(2)


def scan_gaps(model, records, clocks, enable):
    """Arcs and block paths of the scan ports that are missing at one corner."""
    def inputs(port, clock):
        return [(port, clock, check, f"{check}_rising", table, None)
                for check in ("setup", "hold") for table in ("rise_constraint", "fall_constraint")]

    expected = []
    for bit, clock in sorted(clocks.items()):
        expected += inputs(f"scan_in[{bit}]", clock)
        expected += [(f"scan_out[{bit}]", clock, check, "rising_edge", table, check == "early")
                     for check in ("late", "early") for table in ("cell_rise", "cell_fall")]
    if enable:
        expected += inputs(*enable)
    gaps = []
    for port, clock, check, timing_type, table, early in expected:
        try:
            model.tables(port, clock, timing_type, table, early)
        except MissingArc as missing:
            gaps.append(f"the model has {missing}")
    found = {(record["port"], record["check"]): record["clock"] for record in records}
    for port, clock, check in {(port, clock, check) for port, clock, check, *_ in expected}:
        if found.get((port, check)) != clock:
            gaps.append(f"the block figures have no {check} path of {port} on {clock}")
    return sorted(set(gaps))


def other_clocks(model, pin, clock):
    """Clocks other than the given one that the pin's arcs are related to."""
    if pin not in model.pins:
        return set()
    related = {attributes.get("related_pin") for name, _, attributes, _ in model.pins[pin][1] if name == "timing"}
    return related - {clock, None}


def compare(arguments):
    derates = cell_derates(arguments.sdc)
    explained = explained_differences(arguments.explained)
    clocks = scan_bits(arguments.scan)
    enable = scan_enable(arguments.scan_enable) if arguments.scan_enable else None
    scan_ports = {f"scan_{direction}[{bit}]" for bit in clocks for direction in ("in", "out")}
    if enable:
        scan_ports.add(enable[0])
    rows, missing, uncompared = [], [], set()
    for corner in ("ss", "ff"):
        model = TimingModel(getattr(arguments, f"{corner}_model"))
        records = [record for kind, record in read_figures(getattr(arguments, f"{corner}_block")) if kind == "path"]
        for record in records:
            try:
                raw, read = model_figure(model, record, derates)
            except MissingArc as gap:
                # The scan ports' gaps are listed below, arc by arc
                if record["port"] not in scan_ports:
                    missing.append(f"model check: {corner.upper()} {record['interface']} {record['check']} "
                                   f"({record['port']}): the model has {gap}")
                continue
            block = float(record["figure"])
            rows.append([record["interface"], record["check"], corner.upper(), record["port"], record["edge"],
                         f"{raw:.1f}", f"{read:.1f}", f"{block:.1f}", f"{read - block:+.1f}"])
        missing += [f"model check: {corner.upper()}: {gap}" for gap in scan_gaps(model, records, clocks, enable)]
        if enable:
            uncompared |= other_clocks(model, *enable)
    if not rows:
        raise ValueError("no block paths to compare")
    head = ["Interface", "Check", "Corner", "Port", "Edge", "Arc", "Model", "Block", "Difference"]
    widths = [max(len(str(row[index])) for row in rows + [head]) for index in range(len(head))]
    lines = [
        f"{'Shift timing' if arguments.mode == 'shift' else 'Timing'} models against the block's own worst path "
        "of each interface (ps)",
        "Arc: the model's table at the block's slews at the clock pin and the port, and at the block's load",
        "on an output, to which the cluster's timer adds the model's pin capacitance.",
        f"Model: the arc as the cluster's timer reads it, clock-to-output with the cell derates "
        f"(late {derates['late']}, early {derates['early']}).",
        "Block: the final layout with its parasitics and the block's own constraints, from the clock pin.",
        "",
        "  ".join(name.ljust(width) for name, width in zip(head, widths)),
    ]
    failed, accepted = [], []
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        difference = float(row[-1])
        if abs(difference) <= LIMIT_PS:
            continue
        bounds = explained.get(tuple(row[:4]))
        if bounds and bounds[0] <= difference <= bounds[1]:
            accepted.append(row)
        else:
            failed.append(row)
    lines.append("")
    # The scan enable's arcs on another clock have no block figure, because the
    # constraints bound that path only as a crossing between the clocks.
    for clock in sorted(uncompared):
        lines.append(f"model check: the {enable[0]} arcs on {clock} are not compared, "
                     f"since the block times {enable[0]} against {enable[1]} only")
    for row in accepted:
        low, high = explained[tuple(row[:4])]
        lines.append(f"model check: {row[0]} {row[1]} at {row[2]} ({row[3]}): {row[-1]} ps, "
                     f"explained for {low:g} to {high:g} ps")
    for row in failed:
        lines.append(f"model check: {row[0]} {row[1]} at {row[2]} ({row[3]}): {row[-1]} ps, not explained")
    lines += missing
    if failed:
        lines.append(f"model check: {len(failed)} of {len(rows)} figures differ by more than {LIMIT_PS:g} ps unexplained")
    if missing:
        lines.append(f"model check: {len(missing)} expected arcs or block paths missing")
    if not failed and not missing:
        lines.append(f"model check: all {len(rows)} figures within {LIMIT_PS:g} ps or explained")
        if clocks:
            lines.append(f"model check: every scan arc of the {len(clocks)} chains present in both models")
        if enable:
            lines.append(f"model check: the setup and hold arcs of {enable[0]} on {enable[1]} present in both models")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 1 if failed or missing else 0


def clocks(arguments):
    lines = ["Clock insertion delay of the block's own trees (ps), from the clock pin,",
             "midway between the early and late derates", ""]
    head = ["Clock", "Corner", "Registers", "Mean", "Earliest", "Latest", "Earliest sink", "Latest sink"]
    rows, memories = [], []
    for corner in ("ss", "ff"):
        for kind, record in read_figures(getattr(arguments, f"{corner}_block")):
            if kind == "clock":
                rows.append([record["name"], corner.upper(), record["sinks"], f"{float(record['mean']):.1f}",
                             f"{float(record['earliest']):.1f}", f"{float(record['latest']):.1f}",
                             record["earliest_sink"], record["latest_sink"]])
            elif kind == "memory":
                memories.append([record["name"], corner.upper(), record["pin"], f"{float(record['insertion']):.1f}"])
    if {row[1] for row in rows} != {"SS", "FF"} or {row[0] for row in rows} != {"clk", "pclk"}:
        raise ValueError("the block figures lack a clock or a corner")
    rows.sort(key=lambda row: (row[0], row[1] != "SS"))
    widths = [max(len(row[index]) for row in rows + [head]) for index in range(len(head))]
    for row in [head] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if memories:
        lines += ["", "Memory clock pins, which the mean leaves out", ""]
        memories.sort(key=lambda row: (row[0], row[1] != "SS", row[2]))
        widths = [max(len(row[index]) for row in memories) for index in range(4)]
        for row in memories:
            lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("model", "clocks"):
        command = commands.add_parser(name)
        command.add_argument("--ss-block", required=True)
        command.add_argument("--ff-block", required=True)
        command.add_argument("--out", required=True)
        if name == "model":
            command.add_argument("--ss-model", required=True)
            command.add_argument("--ff-model", required=True)
            command.add_argument("--sdc", nargs="+", required=True)
            command.add_argument("--explained", required=True, help="document with the table of explained differences")
            command.add_argument("--mode", choices=("functional", "shift"), default="functional")
            command.add_argument("--scan", nargs="*", default=[], metavar="CLOCK=FIRST-LAST",
                                 help="clock of each range of scan bits, whose arcs the models must all carry")
            command.add_argument("--scan-enable", metavar="PORT=CLOCK",
                                 help="scan enable port, whose setup and hold on the clock the models must carry")
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "model" else clocks(arguments)


if __name__ == "__main__":
    sys.exit(main())
