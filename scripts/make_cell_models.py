#!/usr/bin/env python3
"""Functional Verilog models of the ASAP7 cells that a netlist uses, from the Liberty."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\s")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def used_cells(netlist):
    cells = set()
    with open(netlist) as source:
        for line in source:
            match = CELL_NAME.match(line)
            if match:
                cells.add(match.group(1))
    return cells


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(liberty_dir, threshold, corner):
    files = []
    for group in GROUPS:
        prefix = f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_"
        for name in sorted(os.listdir(liberty_dir)):
            if name.startswith(prefix) and (name.endswith(".lib") or name.endswith(".lib.gz")):
                files.append(os.path.join(liberty_dir, name))
    return files


def read_cell_groups(path, wanted):
    """Text of every wanted cell group in one Liberty file, by cell name."""
    groups = {}
    name = None
    depth = 0
    lines = []
    with open_text(path) as source:
        for line in source:
            if name is None:
                match = LIBERTY_CELL.match(line)
                if match and match.group(1) in wanted:
                    name = match.group(1)
                    depth = 0
                    lines = []
                else:
                    continue
            lines.append(line)
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                groups[name] = "".join(lines)
                name = None
    return groups


def pin_with(group_text, attribute):
    """Name of the pin group that carries a boolean attribute."""
    pin = None
    for line in group_text.splitlines():
        match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
        elif re.match(rf"^\s*{attribute}\s*:\s*true", line):
            return pin
    return None


def clock_gate_model(name, group_text):
    # The kit's clock gates are described by a state table, which the Liberty reader
    # cannot turn into logic, so we write them from their pin roles.
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", group_text).group(1)
    if kind != "latch_posedge_precontrol":
        raise SystemExit(f"{name}: clock gate kind {kind} has no model")
    clock = pin_with(group_text, "clock_gate_clock_pin")
    enable = pin_with(group_text, "clock_gate_enable_pin")
    test = pin_with(group_text, "clock_gate_test_pin")
    gated = pin_with(group_text, "clock_gate_out_pin")
    if None in (clock, enable, test, gated):
        raise SystemExit(f"{name}: clock gate pins not found")
    return (
        f"module {name} ({clock}, {enable}, {test}, {gated});\n"
        f"  input {clock};\n"
        f"  input {enable};\n"
        f"  input {test};\n"
        f"  output {gated};\n"
        f"  reg enable_latch;\n"
        f"  always @(*)\n"
        f"    if (!{clock})\n"
        f"      enable_latch = {enable} | {test};\n"
        f"  assign {gated} = {clock} & enable_latch;\n"
        f"endmodule\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    cells = used_cells(args.netlist)
    if not cells:
        raise SystemExit(f"{args.netlist}: no ASAP7 cells found")

    # Liberty groups of the used cells
    groups = {}
    sources = {}
    for threshold in sorted({name.rsplit("_", 1)[1] for name in cells}):
        wanted = {name for name in cells if name.endswith("_" + threshold)}
        for path in liberty_files(args.liberty_dir, THRESHOLDS[threshold], args.corner):
            found = read_cell_groups(path, wanted - set(groups))
            groups.update(found)
            for name in found:
                sources[name] = path
    missing = sorted(cells - set(groups))
    if missing:
        raise SystemExit("no Liberty for: " + " ".join(missing))

    clock_gates = sorted(name for name in cells if "clock_gating_integrated_cell" in groups[name])
    logic = sorted(cells - set(clock_gates))

    # Logic and flops through the Liberty reader
    with tempfile.TemporaryDirectory() as scratch:
        logic_models = os.path.join(scratch, "logic.v")
        script = os.path.join(scratch, "models.ys")
        with open(script, "w") as commands:
            for path in sorted({sources[name] for name in logic}):
                commands.write(f"read_liberty -ignore_miss_func {path}\n")
            commands.write("select " + " ".join(logic) + "\n")
            commands.write(f"write_verilog -noattr -selected {logic_models}\n")
        environment = dict(os.environ, TMPDIR="/tmp")
        result = subprocess.run([args.yosys, "-q", "-s", script], env=environment,
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stdout + result.stderr)
            raise SystemExit("Liberty reader failed")
        with open(logic_models) as source:
            text = source.read()

    written = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    missing = sorted(set(logic) - written)
    if missing:
        raise SystemExit("no model written for: " + " ".join(missing))

    with open(args.out, "w") as models:
        models.write(text)
        for name in clock_gates:
            models.write("\n" + clock_gate_model(name, groups[name]))
    print(f"{args.out}: {len(logic)} logic and flop cells, {len(clock_gates)} clock gates")


if __name__ == "__main__":
    main()
