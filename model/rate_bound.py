#!/usr/bin/env python3
"""Release 1.2's rate deduction D from a batch's shape, and its check against the model search.

The terms are those of the specification, section Rate bound. The testbench's rate_bound()
gives the same D, and `check` holds every batch of a search CSV (batch_search.py) to it.
"""

import argparse
import collections
import csv
import sys

# Latencies in cycles, from the scheduler's registers
CHUNK_TAIL = 15
QUEUE_TAIL = 17
QUEUE_EXTRA = 9
ENTRY_WAIT = 80
CASCADE_STEP = 9
ROW_REFILL = 12
ARM_PIPE = 4
ARM_TAIL = 8
STREAM_BEAT_TENTHS = 11
STREAM_EXTRA = 8

TERMS = ["P_l", "P_s", "P_r", "P_w", "P_q", "P_c", "P_e", "P_rq", "P_g", "P_h", "P_u", "P_a"]


def cdiv(a, b):
    return -(-a // b)


def beats_bound(blocks):
    """Beats of a row of this many blocks when its matrices are not known, at most eight of them."""
    return 2 * blocks + 7


def from_shape(text):
    """Top level, leaf blocks, groups and leaf beats of a shape such as '7:256 x 4, 5:16'."""
    matrices = []
    for item in text.split(","):
        item = item.strip()
        count = 1
        if " x " in item:
            item, number = item.split(" x ")
            count = int(number)
        log2_height, columns = (int(field) for field in item.split(":"))
        matrices += [(log2_height, columns)] * count
    top = max(log2_height for log2_height, _ in matrices)
    columns, beats = collections.Counter(), collections.Counter()
    for log2_height, width in matrices:
        columns[log2_height] += width
        beats[log2_height] += cdiv(width, 8)
    groups = [(top - log2_height, cdiv(columns[log2_height], 16), 1 << log2_height, beats[log2_height])
              for log2_height in sorted(columns, reverse=True) if log2_height != top]
    return top, cdiv(columns[top], 16), groups, beats[top]


def uses(top, B, groups):
    """What release 1.2 does with each group's rows: held, spread or run whole where they come."""
    groups = [dict(level=g[0], row=g[1], rows=g[2], beats=g[3] if len(g) > 3 else beats_bound(g[1]))
              for g in groups]
    long_leaf = B > 16
    c = cdiv(B, 16)
    held_short = [g for g in groups if long_leaf and g["row"] <= 16 and (g["level"] >= 2 or B > 80)]
    spread = [g for g in groups if long_leaf and g["row"] > 16 and g["level"] >= 2]
    whole = [g for g in groups if not long_leaf or (g["level"] == 1 and g not in held_short)]

    # Two rows can be held, and a third group's rows run where they come meanwhile
    if len(held_short) + len(spread) > 2:
        whole += [g for g in held_short + spread if g not in whole]

    # Two held rows, each written in full. Parked rows keep their entries and are resumed
    # by the waiting position, so they add no empty pass beyond taking them.
    h = 2 * max([1 for g in held_short] + [cdiv(g["row"], 16) for g in spread], default=0)

    # A position may run a spread row's visit instead of a chain
    c_run = max([c] + [cdiv(g["row"], 16) for g in spread])
    spare = 16 - 1 - h - sum(c - (j * B // 4) // 16 for j in (1, 2, 3))
    chunks = max([c_run] + [cdiv(g["row"], 16) for g in whole])
    return dict(groups=groups, held_short=held_short, spread=spread, whole=whole, spare=spare,
                k=3 * c_run - 15 + h, k_whole=3 * chunks - 15 + h,
                n_held=sum(g["rows"] for g in held_short), n_spread=sum(g["rows"] for g in spread),
                n_whole=sum(g["rows"] for g in whole))


def terms(top, B, groups, leaf_beats=None):
    """Empty passes that each term allows, by name."""
    u = uses(top, B, groups)
    groups, held_short, spread = u["groups"], u["held_short"], u["spread"]
    long_leaf = B > 16
    wait_tail = cdiv(CHUNK_TAIL, 4)
    out = {}

    # Chunk waits. At one height the filler counts of parents have no bound that we can show,
    # so where the spare is under 3 chunks every leaf may wait as long as the chains allow.
    one_height = long_leaf and not groups and u["spare"] < 3
    out["P_l"] = (160 * cdiv(3 * cdiv(B, 16) - 15, 3) + wait_tail) * (1 << top) if one_height else 0
    out["P_s"] = (160 * cdiv(6 - u["spare"], 3) + wait_tail) * u["n_held"] if held_short and u["spare"] < 6 else 0
    out["P_r"] = (4 * (160 * cdiv(u["k"], 3) + wait_tail) if u["k"] > 0 else 0) * u["n_spread"] + 8 * u["n_spread"]
    out["P_w"] = (160 * cdiv(u["k_whole"], 3) + wait_tail) * u["n_whole"] if u["k_whole"] > 0 else 0
    if long_leaf and not groups:
        return out

    # Queue stalls on level-1 parents and the preparations above them
    stalls = max(0, (1 << (top - 1)) - 4)
    level1 = [g for g in groups if g["level"] == 1]
    one_position = all(g["row"] <= B and g not in held_short for g in level1)
    window = 4 + QUEUE_TAIL + QUEUE_EXTRA + 1
    per_stall = (window // 4 + 4) if one_position else 4 * cdiv(QUEUE_TAIL + QUEUE_EXTRA, 4)
    out["P_q"] = per_stall * stalls
    per_step = (cdiv(CASCADE_STEP, 4) + 1) if one_position else 4 * cdiv(CASCADE_STEP, 4)
    out["P_c"] = per_step * ((1 << (top - 1)) - 1)

    # Pool waits and row queues
    out["P_e"] = cdiv(ENTRY_WAIT, 4) * sum(g["rows"] for g in groups)
    out["P_rq"] = 4 * cdiv(ROW_REFILL, 4) * sum(max(0, g["rows"] - 8) for g in groups if g["level"] >= 2)

    # Stalls that reach a held or spread row before it has run
    waiting = held_short + spread
    lag = 0
    for g in waiting:
        if g["level"] < 2:
            continue
        other = max([o["row"] for o in waiting if o is not g], default=0)
        lag += 3 * cdiv(40 * (g["row"] + other) + QUEUE_TAIL + QUEUE_EXTRA + 8, 4) * g["rows"]
    out["P_g"] = lag
    held_level1 = [g for g in held_short if g["level"] == 1]
    if held_level1:
        other = max([g["row"] for g in held_short if g["level"] != 1], default=0)
        out["P_h"] = 3 * cdiv(40 * (held_level1[0]["row"] + other) + QUEUE_TAIL + QUEUE_EXTRA + 8, 4) * stalls

    # The stream with short leaves
    if not long_leaf:
        def stream(beats):
            return cdiv(STREAM_BEAT_TENTHS * beats + 10 * STREAM_EXTRA, 40)

        leaf_time = stream(beats_bound(B) if leaf_beats is None else leaf_beats)
        out["P_u"] = sum((3 * stream(g["beats"]) + 6 * leaf_time) * g["rows"] for g in groups)

    # Arming after each new-message pick
    def per_pick(blocks):
        return 3 * (cdiv(ARM_TAIL, 4) if blocks > 1 else cdiv(ARM_PIPE, 4))

    # A row set aside makes the next cycle pick no new message, one more pass per held row
    out["P_a"] = (per_pick(B) * (1 << top) + sum(per_pick(g["row"]) * g["rows"] for g in groups)
                  + per_pick(17) * 3 * u["n_spread"] + u["n_held"] + u["n_spread"])
    return out


def deduction(top, B, groups, drop=(), leaf_beats=None):
    passes = sum(value for name, value in terms(top, B, groups, leaf_beats).items() if name not in drop)
    return cdiv(passes, 10) + 3 if passes else 0


def parse_groups(text):
    """The search CSV's groups column, 'level:row_blocks:rows' separated by spaces."""
    return [tuple(int(field) for field in item.split(":")) for item in text.split()]


def check(arguments):
    drop = TERMS if arguments.drop == "all" else [name for name in arguments.drop.split(",") if name]
    unknown = [name for name in drop if name not in TERMS]
    if unknown:
        sys.exit(f"rate_bound: unknown terms {unknown}")

    with open(arguments.csv) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        sys.exit(f"rate_bound: no batches in {arguments.csv}")
    prefix = arguments.policy + "_"
    if prefix + "margin" not in rows[0]:
        sys.exit(f"rate_bound: no policy {arguments.policy} in {arguments.csv}")

    per_class = collections.OrderedDict()
    failed = 0
    for row in rows:
        if not row[prefix + "margin"]:
            sys.exit(f"rate_bound: no figure for {row['shape']}")
        top, B, groups, leaf_beats = from_shape(row["shape"])
        if (top, B, [g[:3] for g in groups]) != (int(row["top"]), int(row["leaf_blocks"]),
                                                 sorted(parse_groups(row["groups(level:row_blocks:rows)"]))):
            sys.exit(f"rate_bound: shape {row['shape']} does not give its groups column")
        cycles, compressions = int(row[prefix + "cycles"]), int(row[prefix + "compressions"])
        plain = 4 * (cycles // 40)
        D = deduction(top, B, groups, drop, leaf_beats)
        entry = per_class.setdefault(row["class"], dict(batches=0, below=0, missed=0, worst=None, least=None,
                                                        ratios=[]))
        margin = compressions - plain
        entry["batches"] += 1
        entry["below"] += margin < 0
        entry["worst"] = margin if entry["worst"] is None else min(entry["worst"], margin)
        entry["least"] = margin + D if entry["least"] is None else min(entry["least"], margin + D)
        entry["ratios"].append(D / plain if plain else 0.0)
        if compressions < plain - D:
            failed += 1
            entry["missed"] += 1
            if failed <= 20:
                print(f"missed: {row['shape']}: {compressions} compressions, bound {plain - D} (D {D})")

    print(f"{'class':36} {'batches':>7} {'below':>6} {'worst':>6} {'missed':>6} {'margin+D':>9} "
          f"{'D/plain median':>15} {'largest':>8}")
    for name, entry in per_class.items():
        ratios = sorted(entry["ratios"])
        print(f"{name:36} {entry['batches']:7} {entry['below']:6} {entry['worst']:+6} {entry['missed']:6} "
              f"{entry['least']:9} {ratios[len(ratios) // 2]:15.2f} {ratios[-1]:8.2f}")
    dropped = ", ".join(drop) if drop else "none"
    print(f"rate bound: {len(rows)} batches, {failed} below the deducted bound (terms dropped: {dropped})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("deduction", help="D of one batch")
    one.add_argument("--top", type=int)
    one.add_argument("--leaf-blocks", type=int)
    one.add_argument("--groups", default="", help="'level:row_blocks:rows' separated by spaces")
    one.add_argument("--shape", help="the matrices as 'log2_height:columns', which give the beats")
    every = commands.add_parser("check", help="hold every batch of a search CSV to its bound")
    every.add_argument("--csv", required=True)
    every.add_argument("--policy", default="EL")
    every.add_argument("--drop", default="", help="terms left out, by name, or 'all'")
    arguments = parser.parse_args()

    if arguments.command == "deduction":
        if arguments.shape:
            top, B, groups, leaf_beats = from_shape(arguments.shape)
        elif arguments.top is None or arguments.leaf_blocks is None:
            parser.error("deduction needs --shape, or --top and --leaf-blocks")
        else:
            top, B, groups, leaf_beats = arguments.top, arguments.leaf_blocks, parse_groups(arguments.groups), None
        parts = terms(top, B, groups, leaf_beats)
        print(" ".join(f"{name} {value}" for name, value in parts.items()))
        print(f"D {deduction(top, B, groups, leaf_beats=leaf_beats)}")
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
