#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist through every chain of its chain list."""

import argparse
import os
import re
import shlex
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;")
RESULT_LINE = re.compile(r"^chain\s+(\d+)\s.*\s(passed|FAILED)\s*$")


def read_chains(path):
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise SystemExit(f"{path}:{number}: expected a chain number and a flop name")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


def read_netlist(path):
    flops = set()
    width = None
    with open(path) as source:
        for line in source:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
                continue
            match = SCAN_PORT.match(line)
            if match:
                width = int(match.group(1)) + 1
    return flops, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command; the file list is appended to it")
    parser.add_argument("--bench", default=os.path.join(REPOSITORY, "tests/own/scan_shift_tb.sv"))
    parser.add_argument("--models", nargs="+", default=[
        os.path.join(REPOSITORY, "tb/models/fakeram_256x128.v"),
        os.path.join(REPOSITORY, "tb/models/fakeram7_64x256.v")])
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Chain list against the netlist
    # Every scan flop of the netlist must be on exactly one chain, and every scan
    # input must start a chain.
    chains = read_chains(args.chains)
    flops, width = read_netlist(args.netlist)
    if width is None:
        raise SystemExit(f"{args.netlist}: no scan_in port")
    if sorted(chains) != list(range(width)):
        raise SystemExit(f"{args.chains}: chains {sorted(chains)}, expected 0 to {width - 1}")
    listed = [flop for chain in chains.values() for flop in chain]
    duplicates = len(listed) - len(set(listed))
    unknown = sorted(set(listed) - flops)
    unlisted = sorted(flops - set(listed))
    for label, names in (("not a scan flop of the netlist", unknown), ("on no chain", unlisted)):
        for name in names[:10]:
            print(f"{name}: {label}")
    if duplicates or unknown or unlisted:
        raise SystemExit(f"chain list and netlist differ: {duplicates} repeated, "
                         f"{len(unknown)} unknown, {len(unlisted)} unlisted")
    print(f"{len(listed)} scan flops on {width} chains")

    # Bench inputs
    with open(os.path.join(build, "scan_chains.svh"), "w") as header:
        lengths = ", ".join(str(len(chains[chain])) for chain in range(width))
        header.write(f"localparam int CHAINS = {width};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")

    cell_models = os.path.join(build, "cells.v")
    subprocess.run([sys.executable, os.path.join(REPOSITORY, "scripts/make_cell_models.py"),
                    "--netlist", args.netlist, "--liberty-dir", args.liberty_dir,
                    "--out", cell_models], check=True)

    file_list = os.path.join(build, "scan_shift.f")
    with open(file_list, "w") as files:
        files.write(f"+incdir+{build}\n")
        for path in [cell_models, *args.models, os.path.abspath(args.netlist),
                     os.path.abspath(args.bench)]:
            files.write(path + "\n")

    # Simulation
    log_path = os.path.join(build, "scan_shift.log")
    command = shlex.split(args.simulate) + [file_list]
    with open(log_path, "w") as log:
        run = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Verdict
    # The simulator's exit code alone is not trusted: the bench must also report
    # every chain and its closing line.
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            results[int(match.group(1))] = match.group(2)
            print(line)
    passed = (run.returncode == 0
              and any(line.startswith("SCAN SHIFT PASS") for line in lines)
              and sorted(results) == list(range(width))
              and all(verdict == "passed" for verdict in results.values()))
    if not passed:
        print("\n".join(line for line in lines if not RESULT_LINE.match(line)))
        raise SystemExit(f"scan shift FAILED (exit {run.returncode}, log {log_path})")
    print(f"scan shift passed on {width} chains (log {log_path})")


if __name__ == "__main__":
    main()
