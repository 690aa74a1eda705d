#!/usr/bin/env python3
"""The testbench's rate_bound() against model/rate_bound.py on every batch of the model search."""

import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import rate_bound  # noqa: E402

TOP_CYCLES = 0xFFFFFFFF


def matrices(shape):
    """'7:256 x 4, 5:16' as a list of (LOG2_HEIGHT, COLUMNS)."""
    out = []
    for item in shape.split(","):
        item = item.strip()
        count = 1
        if " x " in item:
            item, times = item.split(" x ")
            count = int(times)
        height, columns = item.split(":")
        out += [(int(height), int(columns))] * count
    return out


def harness(testbench, drop):
    """The testbench's batch_t and rate_bound() text, unchanged, in a module that reads shapes."""
    text = open(testbench).read()
    typedef = re.search(r"typedef struct \{.*?\} batch_t;", text, re.S)
    start = text.find("  // Rate bound: the least COMPRESSIONS")
    if typedef is None or start < 0 or "function automatic longint rate_bound" not in text:
        sys.exit(f"rate_bound_harness: no batch_t or rate_bound() in {testbench}")
    end = text.index("endfunction", text.index("function automatic longint rate_bound")) + len("endfunction")
    function = text[start:end]
    if drop:
        if function.count(drop) != 1:
            sys.exit(f"rate_bound_harness: the line to drop is not in rate_bound() once: {drop!r}")
        function = function.replace(drop, ";")
    return f"""`timescale 1ps / 1ps
{typedef.group(0)}

module rate_harness;
{function}

  initial begin
    int file;
    int number;
    batch_t b;
    longint cycles;
    string path;
    if (!$value$plusargs("shape_file=%s", path)) $fatal(1, "no +shape_file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", number, b.matrices, cycles) == 3) begin
      for (int m = 0; m < 8; m++) begin
        b.log2_height[m] = 0;
        b.columns[m] = 0;
      end
      for (int m = 0; m < b.matrices; m++)
        if ($fscanf(file, "%d %d", b.log2_height[m], b.columns[m]) != 2) $fatal(1, "short line %0d", number);
      $display("RB %0d %0d %0d", number, rate_bound(b, 32'(cycles)), rate_bound(b, 32'hFFFF_FFFF));
    end
    $display("RB_END");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--testbench", required=True, help="the patched copy's tb/caribou_mtb_tb.sv")
    parser.add_argument("--csv", required=True, help="the model search's figures (model/search_1_2.csv)")
    parser.add_argument("--policy", default="EL")
    parser.add_argument("--simulate", required=True, help="simulation command with the top rate_harness; the harness file and plusargs are appended")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", default="", help="a line of rate_bound() to leave out, for the fail run")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.csv) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows:
        sys.exit(f"rate_bound_harness: no batches in {arguments.csv}")

    # Shapes with the model's CYCLES, and the model's deduction for each
    shapes = os.path.join(arguments.out, "shapes.txt")
    expected = []
    with open(shapes, "w") as stream:
        for number, row in enumerate(rows):
            batch = matrices(row["shape"])
            cycles = int(row[arguments.policy + "_cycles"])
            stream.write(f"{number} {len(batch)} {cycles} " + " ".join(f"{h} {c}" for h, c in batch) + "\n")
            top, blocks, groups, beats = rate_bound.from_shape(row["shape"])
            expected.append((row["shape"], cycles, rate_bound.deduction(top, blocks, groups, leaf_beats=beats)))

    source = os.path.join(arguments.out, "rate_harness.sv")
    with open(source, "w") as stream:
        stream.write(harness(arguments.testbench, arguments.drop))
    log = os.path.join(arguments.out, "harness.log")
    command = f"{arguments.simulate} {source} +shape_file={shapes}"
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"rate_bound_harness: the simulation failed ({status}), see {log}")

    seen = {}
    ended = False
    for line in open(log):
        match = re.match(r"RB (\d+) (-?\d+) (-?\d+)$", line.strip())
        if match:
            seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        ended = ended or line.strip() == "RB_END"
    top_plain = 4 * (TOP_CYCLES // 40)
    differ = []
    for number, (shape, cycles, deduction) in enumerate(expected):
        want = (max(4 * (cycles // 40) - deduction, 0), top_plain - deduction)
        got = seen.get(number)
        if got != want:
            differ.append(f"{shape}: testbench {got}, model {want}")
    for text in differ[:10]:
        print("rate bound differs:", text)
    if not ended or len(seen) != len(expected) or differ:
        print(f"rate bound harness: FAIL, {len(expected) - len(differ)} of {len(expected)} equal, "
              f"{len(seen)} lines, end {'seen' if ended else 'missing'}")
        return 1
    print(f"rate bound harness: PASS, {len(expected)} of {len(expected)} batches equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
