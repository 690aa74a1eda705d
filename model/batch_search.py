#!/usr/bin/env python3
"""Scheduling model over the gap-free batches of search_plan.json, by class and policy."""

import argparse
import collections
import concurrent.futures
import csv
import json
import os
import random
import shlex
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)

import mtb_schedule as ms  # noqa: E402

PLAN = os.path.join(HERE, "search_plan.json")
BATCHES = os.path.join(HERE, "search_batches.txt")
RECORDS = "build/model/search"

CLASSES = ["one height", "level >= 2, rows <= 16", "level >= 2, some rows > 16", "level-1 group, rows <= 16",
           "level-1 group, rows > 16", "leaves <= 16, one height", "leaves <= 16, groups at level >= 2",
           "leaves <= 16, a level-1 group"]


# Drawing the batches

def column_split(rng, count, least_words, most_words):
    words = rng.randint(max(least_words, count), min(most_words, 256 * count))
    cuts = sorted(rng.sample(range(1, words), count - 1)) if count > 1 else []
    columns = [b - a for a, b in zip([0] + cuts, cuts + [words])]
    for _ in range(64):
        over = [i for i, c in enumerate(columns) if c > 256]
        if not over:
            break
        i = over[0]
        j = min(range(count), key=lambda k: columns[k])
        move = min(columns[i] - 256, 256 - columns[j])
        columns[i] -= move
        columns[j] += move
    if any(c > 256 or c < 1 for c in columns):
        return None
    return columns


def group_counts(rng, kinds, spare):
    counts = [1] * kinds
    for _ in range(rng.randint(0, spare - kinds)):
        counts[rng.randrange(kinds)] += 1
    return counts


def assemble(rng, top, tall, groups):
    matrices = [(top, c) for c in tall]
    for level, columns in groups:
        matrices += [(top - level, c) for c in columns]
    rng.shuffle(matrices)
    return ms.Shape(matrices)


def draw_random(rng, cap):
    for _ in range(1000):
        count = rng.randint(1, 8)
        tall_count = rng.randint(1, count)
        shorter = count - tall_count
        top = rng.choice([4, 5, 5, 6, 6, 6, 7, 7, 8, 9, 10])
        if shorter and top < 5:
            top = rng.randint(5, 8)
        levels = list(range(1, top - 3))
        tall = [ms.stress_columns(rng) for _ in range(tall_count)]
        groups = {}
        for _ in range(shorter):
            level = rng.choice(levels)
            groups.setdefault(level, []).append(ms.stress_columns(rng))
        shape = assemble(rng, top, tall, list(groups.items()))
        if shape.compressions() <= cap:
            return shape
    return None


def one_group_short(rng, top, levels):
    count = rng.randint(1, 3)
    tall_count = rng.randint(2, 8 - count)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    columns = column_split(rng, count, 1, 256)
    return top, tall, [(rng.choice(levels), columns)]


def one_group_long(rng, top, levels):
    count = rng.randint(2, 6)
    tall_count = rng.randint(2, 8 - count)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    columns = column_split(rng, count, 257, 256 * count)
    return top, tall, [(rng.choice(levels), columns)]


def multi_group(rng, top, levels):
    if len(levels) < 2:
        return None
    kinds = rng.randint(2, min(6, len(levels)))
    tall_count = rng.randint(2, 8 - kinds)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    chosen = rng.sample(levels, kinds)
    counts = group_counts(rng, kinds, 8 - tall_count)
    groups = []
    for level, count in zip(chosen, counts):
        most = 256 * count if rng.random() < 0.35 else min(256 * count, 256)
        groups.append((level, column_split(rng, count, 1, most)))
    return top, tall, groups


def one_height(rng, top, levels):
    tall_count = rng.randint(1, 8)
    top = rng.choice([4, 5, 6, 6, 7, 7, 8, 9])
    return top, column_split(rng, tall_count, 1, 256 * tall_count), []


def short_leaf_groups(rng, top, levels):
    top = rng.choice([5, 6, 6, 7, 7, 8, 8, 9, 10])
    levels = list(range(1, top - 3))
    tall_count = rng.randint(1, 4)
    tall = column_split(rng, tall_count, 1, 256)
    kinds = rng.randint(1, min(7, len(levels), 8 - tall_count))
    chosen = rng.sample(levels, kinds)
    counts = group_counts(rng, kinds, 8 - tall_count)
    return top, tall, [(level, column_split(rng, n, 1, 256 * n)) for level, n in zip(chosen, counts)]


def edge_8112(rng, top, levels):
    # Leaves of 81 to 112 blocks, group rows of 13 to 16 blocks
    top = rng.choice([6, 6, 7, 7, 8])
    levels = list(range(1, top - 3))
    blocks = rng.randint(81, 112)
    tall_count = -(-blocks * 16 // 256)
    tall_count = max(tall_count, rng.randint(tall_count, min(7, tall_count + 1)))
    if tall_count > 7:
        return None
    tall = column_split(rng, tall_count, blocks * 16 - 15, blocks * 16)
    count = rng.randint(1, 8 - tall_count)
    rows = rng.randint(13, 16)
    if 8 - tall_count - count >= 1 and rng.random() < 0.3:
        second = rng.randint(1, 8 - tall_count - count)
        if len(levels) < 2:
            return None
        first_level, second_level = rng.sample(levels, 2)
        return top, tall, [(first_level, column_split(rng, count, rows * 16 - 15, rows * 16)),
                           (second_level, column_split(rng, second, 1, 256 * second))]
    return top, tall, [(rng.choice(levels), column_split(rng, count, rows * 16 - 15, rows * 16))]


def second_group(rng, tall_count, count, levels, first_level, other_levels, chance=0.4):
    if 8 - tall_count - count >= 1 and len(levels) >= 2 and rng.random() < chance:
        others = [level for level in other_levels if level != first_level]
        second = rng.randint(1, 8 - tall_count - count)
        return [(rng.choice(others), column_split(rng, second, 1, 256 * second))]
    return []


def edge_long_row(rng, top, levels):
    # Group rows of 17 blocks and more
    top = rng.choice([6, 6, 7, 7, 8])
    levels = list(range(1, top - 3))
    count = rng.randint(2, 6)
    tall_count = rng.randint(2, 8 - count)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    columns = column_split(rng, count, 257, 256 * count)
    groups = [(rng.choice(levels), columns)]
    groups += second_group(rng, tall_count, count, levels, groups[0][0], levels)
    return top, tall, groups


def edge_one_block(rng, top, levels):
    top = rng.choice([7, 8, 8, 9, 9, 10, 10, 11, 12])
    levels = list(range(1, top - 3))
    tall_count = rng.randint(1, 2)
    tall = column_split(rng, tall_count, 1, 16)
    kinds = rng.randint(3, min(7, len(levels), 8 - tall_count))
    chosen = rng.sample(levels, kinds)
    counts = group_counts(rng, kinds, 8 - tall_count)
    return top, tall, [(level, column_split(rng, n, 1, 256 * n)) for level, n in zip(chosen, counts)]


def edge_8112_big(rng, top, levels):
    top = rng.choice([7, 8, 8])
    levels = list(range(1, top - 3))
    blocks = rng.randint(81, 112)
    tall_count = -(-blocks * 16 // 256)
    if tall_count > 7:
        return None
    tall = column_split(rng, tall_count, blocks * 16 - 15, blocks * 16)
    count = rng.randint(1, 8 - tall_count)
    rows = rng.randint(13, 16)
    groups = [(rng.choice(levels), column_split(rng, count, rows * 16 - 15, rows * 16))]
    groups += second_group(rng, tall_count, count, levels, groups[0][0], levels, chance=0.3)
    return top, tall, groups


def long_row_level2(rng, top, levels):
    # Rows over a chunk at level 2 or more, leaves up to 96 blocks
    top = rng.choice([6, 6, 7, 7, 8])
    levels = list(range(2, top - 3))
    count = rng.randint(2, 6)
    tall_count = rng.randint(2, 8 - count)
    tall = column_split(rng, tall_count, max(257, 16 * 16 * tall_count - 400), 256 * tall_count)
    columns = column_split(rng, count, 257, 256 * count)
    groups = [(rng.choice(levels), columns)]
    groups += second_group(rng, tall_count, count, levels, groups[0][0], range(1, top - 3))
    return top, tall, groups


def multi_group_big(rng, top, levels):
    top = rng.choice([8, 8, 9])
    levels = list(range(1, top - 3))
    kinds = rng.randint(2, min(6, len(levels)))
    tall_count = rng.randint(2, 8 - kinds)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    counts = group_counts(rng, kinds, 8 - tall_count)
    return top, tall, [(level, column_split(rng, n, 1, 256))
                       for level, n in zip(rng.sample(levels, kinds), counts)]


def large_height(rng, top, levels):
    kind = rng.randrange(3)
    if kind == 0:
        top = rng.randint(10, 13)
        tall_count = rng.randint(1, 3)
        return top, column_split(rng, tall_count, 1, 256 * tall_count), []
    if kind == 1:
        top = rng.randint(11, 15)
        levels = list(range(1, top - 3))
        tall = column_split(rng, 1, 1, 16)
        kinds = rng.randint(1, 4)
        return top, tall, [(level, column_split(rng, 1, 1, 64)) for level in rng.sample(levels, kinds)]
    top = rng.randint(9, 11)
    levels = list(range(1, top - 3))
    tall_count = rng.randint(2, 3)
    tall = column_split(rng, tall_count, 257, 256 * tall_count)
    return top, tall, [(rng.choice(levels[2:]), column_split(rng, 1, 1, 256))]


def level1_short(rng, top, levels):
    top = rng.choice([6, 7, 7, 8, 8, 9])
    levels = list(range(1, top - 3))
    tall_count = rng.randint(2, 5)
    tall = column_split(rng, tall_count, 257, min(256 * tall_count, 1024))
    count = rng.randint(1, min(3, 8 - tall_count))
    groups = [(1, column_split(rng, count, 49, 256))]
    if 8 - tall_count - count >= 1 and len(levels) >= 2 and rng.random() < 0.5:
        second = rng.randint(1, 8 - tall_count - count)
        level = rng.choice(levels[1:])
        groups.append((level, column_split(rng, second, 1, 256 * second if rng.random() < 0.3 else 256)))
    return top, tall, groups


def no_level1(rng, top, levels, short_leaves):
    top = rng.choice([6, 7, 7, 8, 8, 9])
    levels = list(range(2, top - 3))
    if not levels:
        return None
    if short_leaves:
        tall_count = rng.randint(1, 4)
        tall = column_split(rng, tall_count, 1, 256)
    else:
        tall_count = rng.randint(2, 6)
        tall = column_split(rng, tall_count, 257, 256 * tall_count)
    kinds = rng.randint(1, min(len(levels), 8 - tall_count))
    counts = group_counts(rng, kinds, 8 - tall_count)
    return top, tall, [(level, column_split(rng, n, 1, 256 * n if rng.random() < 0.4 else 256))
                       for level, n in zip(rng.sample(levels, kinds), counts)]


DRAWS = {
    "onegroup_short": one_group_short,
    "onegroup_long": one_group_long,
    "multigroup": multi_group,
    "one_height": one_height,
    "shortleaf_groups": short_leaf_groups,
    "edge_8112": edge_8112,
    "edge_longrow": edge_long_row,
    "edge_oneblock": edge_one_block,
    "edge_8112_big": edge_8112_big,
    "longrow_l2": long_row_level2,
    "multigroup_big": multi_group_big,
    "large_height": large_height,
    "l1_short": level1_short,
    "nol1_multi": lambda rng, top, levels: no_level1(rng, top, levels, False),
    "nol1_shortleaf": lambda rng, top, levels: no_level1(rng, top, levels, True),
}


def draw_kind(rng, kind, cap):
    for _ in range(2000):
        # Every kind takes these two draws first, even where it picks its own top
        top = rng.choice([5, 5, 6, 6, 6, 7, 7, 8])
        levels = list(range(1, top - 3))
        made = DRAWS[kind](rng, top, levels)
        if made is None:
            continue
        top, tall, groups = made
        if tall is None or any(columns is None for _, columns in groups):
            continue
        shape = assemble(rng, top, tall, groups)
        if shape.compressions() <= cap:
            return shape
    return None


def draw_batches(plan):
    # Kinds repeat within and across searches, so a batch is kept once, under its first kind
    batches = {}
    for search in plan["searches"]:
        rng = random.Random(search["seed"])
        seen = set()
        for kind, count, cap in search["draws"]:
            made = 0
            while made < count:
                shape = draw_random(rng, cap) if kind == "random" else draw_kind(rng, kind, cap)
                if shape is None:
                    raise SystemExit(f"search seed {search['seed']}: no {kind} batch within "
                                     f"{cap} compressions after {made}")
                text = shape.text()
                if text in seen:
                    continue
                seen.add(text)
                batches.setdefault(text, kind)
                made += 1
    return batches


def read_batches(path):
    batches = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            kind, text = line.split(None, 1)
            batches[text] = kind
    if not batches:
        raise SystemExit(f"{path}: no batches")
    return batches


# Batch parameters and class

def parameters(text):
    shape = ms.Shape.parse(text)
    top = shape.top
    tall_words = sum(c for h, c in shape.matrices if h == top)
    words = collections.Counter()
    for h, c in shape.matrices:
        if h != top:
            words[top - h] += c
    groups = [(level, -(-words[level] // 16), 1 << (top - level)) for level in sorted(words)]
    return dict(top=top, leaf_blocks=-(-tall_words // 16), groups=groups, cost=shape.compressions())


def batch_class(p):
    groups = p["groups"]
    level1 = [g for g in groups if g[0] == 1]
    if p["leaf_blocks"] <= 16:
        if not groups:
            return CLASSES[5]
        return CLASSES[7] if level1 else CLASSES[6]
    if not groups:
        return CLASSES[0]
    if level1:
        return CLASSES[4] if any(g[1] > 16 for g in level1) else CLASSES[3]
    return CLASSES[2] if any(g[1] > 16 for g in groups) else CLASSES[1]


# Model runs

def run_batch(job):
    text, switches = job
    start = time.time()
    record = dict(shape=text)
    try:
        model = ms.Model(ms.Shape.parse(text), tuple(switches.split(",")))
        result = model.run()
    except ms.Hang as error:
        record["failure"] = f"hang: {error}"
    except Exception:
        record["failure"] = "crash: " + traceback.format_exc(limit=3).strip().splitlines()[-1]
    else:
        record.update(cycles=result["cycles"], compressions=result["compressions"],
                      margin=result["compressions"] - 4 * (result["cycles"] // 40),
                      empty=result["empty"], causes=dict(result["causes"].most_common()))
    record["seconds"] = round(time.time() - start, 2)
    return record


def record_path(folder, name):
    return os.path.join(folder, name + ".jsonl")


def read_records(path, repair=False):
    # A line cut short by a stopped run is dropped, and cut from the file before a run resumes
    records = {}
    if not os.path.exists(path):
        return records
    with open(path) as f:
        lines = f.read().split("\n")
    for line in lines[:-1]:
        record = json.loads(line)
        records[record["shape"]] = record
    if lines[-1] and repair:
        with open(path, "r+") as f:
            f.truncate(os.path.getsize(path) - len(lines[-1].encode()))
    return records


def run_policy(batches, name, switches, folder, jobs):
    os.makedirs(folder, exist_ok=True)
    path = record_path(folder, name)
    done = read_records(path, repair=True)
    check_policy(path, done, switches)
    todo = sorted((t for t in batches if t not in done), key=lambda t: -parameters(t)["cost"])
    print(f"{name} ({switches}): {len(done)} batches on record, {len(todo)} to run", flush=True)
    start = time.time()
    failures = 0
    with open(path, "a") as out, concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        for count, record in enumerate(pool.map(run_batch, [(t, switches) for t in todo], chunksize=1), 1):
            record["policy"] = switches
            out.write(json.dumps(record) + "\n")
            out.flush()
            if "failure" in record:
                failures += 1
                print(f"  {record['shape']}: {record['failure']}", flush=True)
            if count % 200 == 0 or count == len(todo):
                print(f"  {count} of {len(todo)} in {time.time() - start:.0f} s", flush=True)
    print(f"{name}: {len(todo)} run in {time.time() - start:.0f} s, {failures} failed", flush=True)


# CSV and class table

def policy_list(specs):
    policies = []
    for spec in specs:
        name, _, switches = spec.partition("=")
        if not switches or not name:
            raise SystemExit(f"--policy {spec}: give NAME=SWITCHES")
        unknown = [switch for switch in switches.split(",") if switch not in ms.POLICIES]
        if unknown:
            raise SystemExit(f"--policy {spec}: no switch {', '.join(unknown)} in the model")
        policies.append((name, switches))
    return policies


def check_policy(path, records, switches):
    for record in records.values():
        if record.get("policy") != switches:
            raise SystemExit(f"{path}: a record of policy {record.get('policy')}, not {switches}")


def gather(policies, folder):
    results = {}
    for name, switches in policies:
        path = record_path(folder, name)
        results[name] = read_records(path)
        check_policy(path, results[name], switches)
    return results


def write_csv(path, command, batches, info, policies, results):
    with open(path, "w", newline="") as f:
        f.write(f"# {command}\n")
        writer = csv.writer(f, lineterminator="\n")
        head = ["shape", "class", "kind", "top", "leaf_blocks", "groups(level:row_blocks:rows)"]
        for name, _ in policies:
            head += [f"{name}_{field}" for field in ("cycles", "compressions", "margin", "empty_passes", "causes")]
        writer.writerow(head)
        for text in batches:
            p = info[text]
            row = [text, p["class"], batches[text], p["top"], p["leaf_blocks"],
                   " ".join(f"{level}:{blocks}:{rows}" for level, blocks, rows in p["groups"])]
            for name, _ in policies:
                record = results[name].get(text)
                if record is None:
                    row += ["", "", "", "", "not run"]
                elif "failure" in record:
                    row += ["", "", "", "", record["failure"]]
                else:
                    causes = " ".join(f"{cause}={count}" for cause, count in record["causes"].items())
                    row += [record["cycles"], record["compressions"], record["margin"], record["empty"], causes]
            writer.writerow(row)


def class_table(batches, info, policies, results):
    width = max(len(c) for c in CLASSES)
    lines = ["Per class and policy, the batches below the plain bound and the worst margin. Failed batches",
             "(hang or crash) and batches without a record follow, where there are any.", ""]
    lines += [f"{name} = {switches}" for name, switches in policies] + [""]
    head = f"{'class':{width}s} {'batches':>7s}"
    for name, _ in policies:
        head += f"  {name:>16s}"
    lines.append(head)
    complete = True
    for klass in CLASSES + ["all"]:
        chosen = [t for t in batches if klass == "all" or info[t]["class"] == klass]
        line = f"{klass:{width}s} {len(chosen):7d}"
        for name, _ in policies:
            records = [results[name].get(t) for t in chosen]
            margins = [r["margin"] for r in records if r is not None and "failure" not in r]
            failed = sum(1 for r in records if r is not None and "failure" in r)
            missing = sum(1 for r in records if r is None)
            below = sum(1 for m in margins if m < 0)
            cell = f"{below}, {min(margins):+d}" if margins else "-"
            if failed:
                cell += f", {failed} FAILED"
            if missing:
                cell += f", {missing} not run"
            complete = complete and not failed and not missing
            line += f"  {cell:>16s}"
        lines.append(line)
    return "\n".join(lines), complete


def main(argv=None):
    parser = argparse.ArgumentParser(description="Batch search of the scheduling model")
    sub = parser.add_subparsers(dest="step", required=True)
    draw = sub.add_parser("draw", help="draw the batch list from the plan")
    draw.add_argument("--plan", default=PLAN)
    draw.add_argument("--out", default=BATCHES)
    for step in ("run", "report"):
        command = sub.add_parser(step, help="run the policies, then write the CSV and table" if step == "run"
                                 else "write the CSV and table from the records alone")
        command.add_argument("--policy", action="append", required=True, help="NAME=SWITCHES, for example "
                             "r11=names,rel11; the records go to FOLDER/NAME.jsonl")
        command.add_argument("--batches", default=BATCHES)
        command.add_argument("--records", default=RECORDS, help="folder of the per-policy records")
        command.add_argument("--jobs", type=int, default=4)
        command.add_argument("--csv", help="write one row per batch here")
        command.add_argument("--table", help="write the class table here too")
        command.add_argument("--note", default="", help="added to the CSV's first line")
    args = parser.parse_args(argv)

    if args.step == "draw":
        batches = draw_batches(json.load(open(args.plan)))
        with open(args.out, "w") as f:
            f.write(f"# python3 model/batch_search.py draw, from {os.path.basename(args.plan)}: "
                    f"{len(batches)} batches, kind and shape\n")
            for text, kind in batches.items():
                f.write(f"{kind} {text}\n")
        print(f"{len(batches)} batches written to {args.out}")
        return 0

    batches = read_batches(args.batches)
    policies = policy_list(args.policy)
    if args.step == "run":
        for name, switches in policies:
            run_policy(batches, name, switches, args.records, args.jobs)

    info = {}
    for text in batches:
        info[text] = parameters(text)
        info[text]["class"] = batch_class(info[text])
    results = gather(policies, args.records)
    table, complete = class_table(batches, info, policies, results)
    words = ["python3", "model/batch_search.py"] + list(argv if argv is not None else sys.argv[1:])
    command = " ".join(shlex.quote(w) for w in words) + (f"  ({args.note})" if args.note else "")
    if args.csv:
        write_csv(args.csv, command, batches, info, policies, results)
    if args.table:
        with open(args.table, "w") as f:
            f.write(f"# {command}\n{table}\n")
    print(table)
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
