# Power of the final layout by unit, from the sign-off's instance table

import argparse
import collections
import csv
import json
import re
import sys

# Logic units by the first part of a flat instance name
UNITS = {
    "u_compress_loop": "compression loop",
    "u_ctx_file": "context file",
    "u_row_packer": "row packer",
    "u_block_buffer": "block buffer logic",
    "u_level_queue": "level queue logic",
    "u_scheduler": "scheduler",
    "u_digest_out": "digest output",
    "u_apb_regs": "APB registers and crossings",
    "u_cdc": "APB registers and crossings",
    "u_apb_reset": "APB registers and crossings",
    "u_core_reset": "APB registers and crossings",
}
MACRO_ROWS = {
    "u_block_buffer": "block buffer macros (4 x 256x128)",
    "u_level_queue": "level queue macros (4 x 64x256)",
}

ROWS = [
    "compression loop",
    "context file",
    "row packer",
    "block buffer logic",
    "block buffer macros (4 x 256x128)",
    "level queue logic",
    "level queue macros (4 x 64x256)",
    "scheduler",
    "digest output",
    "APB registers and crossings",
    "clock tree buffers",
    "clock gates",
    "hold buffers",
    "other repair buffers",
    "port and scan-out buffers",
    "spare cells",
    "fillers and taps",
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "pclk")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER_CELL = re.compile(r"(BUF|INV|CKINV)")
GATE_CELL = re.compile(r"ICG")
LOGIC_NAME = re.compile(r"(_\d+_|remap\d+)$")
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_cap)\d+$")
PORT_NAME = re.compile(r"(port_buffer\d+|eco_port_buffer_\d+|scan_out_buffer_\d+)$")
# Spare cells leave their outputs open, and their flops only carry a chain.
SPARE_NAME = re.compile(r"spare_\d+_")

# A net with more pins than this carries no unit from one cell to the next, so that
# select and enable broadcasts do not hand a whole datapath to their decoder. Cells
# that only such nets reach are placed over them in a second pass.
BROADCAST_PINS = 32


class CannotPlace(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    pins = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotPlace(f"unread netlist statement: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            for net in re.findall(r"\\\S+|[\w$\[\]]+", expression.strip("{}")):
                pins[name].append((pin, net.lstrip("\\"), pin in OUTPUT_PINS))
    return cells, pins


def trace_clocks(cells, pins, loads):
    clock_nets = set(CLOCK_PORTS)
    tree = {}
    stray = []
    pending = list(CLOCK_PORTS)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if GATE_CELL.match(cell) and pin == "CLK":
                tree[name] = "clock gates"
            elif BUFFER_CELL.match(cell) and pin == "A":
                tree[name] = "clock tree buffers"
            elif pin in ("CLK", "clk"):
                continue
            else:
                stray.append(f"{name}/{pin}")
                continue
            for _, output, is_output in pins[name]:
                if is_output and output not in clock_nets:
                    clock_nets.add(output)
                    pending.append(output)
    if stray:
        raise CannotPlace(f"{len(stray)} pins on the clock network are no clock pin: {', '.join(stray[:5])}")
    return tree, clock_nets


def home_unit(name):
    prefix = name.split(".")[0]
    if "." not in name:
        return None
    if prefix not in UNITS:
        raise CannotPlace(f"{name}: no unit is known for the prefix {prefix}")
    return UNITS[prefix]


def spread_units(drivers, loads, clock_nets, labels, limit):
    # Every unnamed cell takes the unit that most of its nearest labelled
    # neighbours have, counted over driver-to-load links on signal nets. A tie
    # goes to the unit on the cell's fan-out side, then to the first in ROWS.
    neighbours = collections.defaultdict(list)
    for net, net_loads in loads.items():
        if net in clock_nets or net not in drivers:
            continue
        if limit and len(net_loads) + 1 > limit:
            continue
        driver = drivers[net]
        for load, _ in net_loads:
            neighbours[driver].append((load, "out"))
            neighbours[load].append((driver, "in"))

    order = {row: index for index, row in enumerate(ROWS)}
    ties = 0
    frontier = set(labels)
    while frontier:
        votes = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
        for name in frontier:
            for other, side in neighbours[name]:
                if other in labels:
                    continue
                vote = votes[other][labels[name]]
                vote[0] += 1
                vote[1] += side == "in"
        frontier = set()
        for name, counts in votes.items():
            ranked = sorted(counts.items(), key=lambda item: (-item[1][0], -item[1][1], order[item[0]]))
            if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
                ties += 1
            labels[name] = ranked[0][0]
            frontier.add(name)
    return ties


def place_instances(table, cells, pins):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net, is_output in connections:
            if is_output:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    for name, cell in cells.items():
        if not PHYSICAL_CELL.match(cell) and not SPARE_NAME.match(name) \
                and not any(is_output for _, _, is_output in pins[name]):
            raise CannotPlace(f"{name} ({cell}) has no known output pin")

    tree, clock_nets = trace_clocks(cells, pins, loads)

    rows = {}
    labels = {}
    carriers = set()
    unplaced = []
    for name, cell in table:
        if name not in cells:
            if PHYSICAL_CELL.match(cell):
                rows[name] = "fillers and taps"
            else:
                unplaced.append(f"{name} ({cell}, not in the netlist)")
            continue
        if SPARE_NAME.match(name):
            rows[name] = "spare cells"
            continue
        if name in tree:
            rows[name] = tree[name]
            if home_unit(name):
                labels[name] = home_unit(name)
            continue
        unit = home_unit(name)
        if unit:
            prefix = name.split(".")[0]
            rows[name] = MACRO_ROWS[prefix] if cell.startswith("fakeram") else unit
            labels[name] = unit
        elif HOLD_NAME.match(name) and BUFFER_CELL.match(cell):
            rows[name] = "hold buffers"
            carriers.add(name)
        elif REPAIR_NAME.match(name) and BUFFER_CELL.match(cell):
            rows[name] = "other repair buffers"
            carriers.add(name)
        elif PORT_NAME.match(name) and BUFFER_CELL.match(cell):
            rows[name] = "port and scan-out buffers"
            carriers.add(name)
        elif LOGIC_NAME.match(name):
            carriers.add(name)
        else:
            unplaced.append(f"{name} ({cell})")
    if unplaced:
        raise CannotPlace(f"{len(unplaced)} instances fit no rule: {', '.join(unplaced[:5])}")

    ties = spread_units(drivers, loads, clock_nets, labels, BROADCAST_PINS)
    ties += spread_units(drivers, loads, clock_nets, labels, None)
    logic = [name for name in carriers if LOGIC_NAME.match(name)]
    lost = [name for name in logic if name not in labels]
    if lost:
        raise CannotPlace(f"{len(lost)} logic cells reach no named cell: {', '.join(sorted(lost)[:5])}")
    for name in logic:
        rows[name] = labels[name]
    return rows, len(logic), ties


def main():
    parser = argparse.ArgumentParser(description="Sum the power of a sign-off run by unit.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the flat netlist of the same layout (final.v)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power that the sign-off adds to each instance of a macro")
    parser.add_argument("--report", help="report.json of the run, whose totals the table must match")
    args = parser.parse_args()

    try:
        with open(args.instances) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            table = [(row["instance"], row["cell"], [float(row[key]) * 1e3 for key in
                      ("internal_w", "switching_w", "leakage_w", "total_w")]) for row in reader]
        cells, pins = read_netlist(args.netlist)
        names = collections.Counter(name for name, _, _ in table)
        twice = [name for name, count in names.items() if count > 1]
        if twice:
            raise CannotPlace(f"{len(twice)} instances stand twice in the table: {', '.join(twice[:5])}")
        missing = [name for name in cells if name not in names]
        if missing:
            raise CannotPlace(f"{len(missing)} netlist instances are not in the table: {', '.join(missing[:5])}")
        rows, spread, ties = place_instances([(name, cell) for name, cell, _ in table], cells, pins)
    except (OSError, KeyError, ValueError, CannotPlace) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1

    # Sums by row
    sums = {row: [0, 0.0, 0.0, 0.0, 0.0] for row in ROWS}
    for name, cell, power in table:
        entry = sums[rows[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[index]

    # Sign-off's own macro figures
    added = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        count = sum(1 for _, cell, _ in table if cell == master)
        if count == 0 or not re.fullmatch(r"\d+(\.\d*)?", value):
            print(f"power_by_unit: --macro-mw {item} names no macro of the table or no figure", file=sys.stderr)
            return 1
        added[f"{master} sign-off estimate"] = (count, count * float(value))

    total = sum(entry[4] for entry in sums.values()) + sum(mw for _, mw in added.values())

    if args.report:
        try:
            with open(args.report) as handle:
                figures = json.load(handle)["figures"]
        except (OSError, KeyError, ValueError) as error:
            print(f"power_by_unit: {args.report}: {error}", file=sys.stderr)
            return 1
        expected = {
            "power_mw": total,
            "internal_power_mw": sum(entry[1] for entry in sums.values()),
            "switching_power_mw": sum(entry[2] for entry in sums.values()),
            "leakage_power_mw": sum(entry[3] for entry in sums.values()),
        }
        for key, value in expected.items():
            if key not in figures or abs(figures[key] - value) > 0.01:
                found = f"{figures[key]:.3f}" if key in figures else "missing"
                print(f"power_by_unit: {key} is {found} in the report and {value:.3f} here",
                      file=sys.stderr)
                return 1

    # Table
    header = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    lines = []
    for row in ROWS:
        count, internal, switching, leakage, row_total = sums[row]
        lines.append([row, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                      f"{row_total:.3f}", f"{100 * row_total / total:.1f} %"])
    for row, (count, mw) in added.items():
        lines.append([row, str(count), "", "", "", f"{mw:.3f}", f"{100 * mw / total:.1f} %"])
    lines.append(["total", str(len(table)),
                  f"{sum(entry[1] for entry in sums.values()):.3f}",
                  f"{sum(entry[2] for entry in sums.values()):.3f}",
                  f"{sum(entry[3] for entry in sums.values()):.3f}",
                  f"{total:.3f}", "100.0 %"])
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()
    print(f"{spread} logic cells take the unit of their nearest named cells, {ties} of them by a tie.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
