#!/usr/bin/env python3
"""Seeded random stress of the testbench: several simulations side by side, one seed range each."""

import argparse
import csv
import os
import re
import shlex
import signal
import subprocess
import sys
import time

START = re.compile(r"^STRESS start batch (\d+) seed (\d+) shape (\S+) compressions (\d+) "
                   r"row_gap (\d+) row_stops (\d+) ready_gap (\d+) ready_stops (\d+) limit (\d+)")
RESULT = re.compile(r"^STRESS batch (\d+) seed (\d+) shape (\S+) compressions (\d+) "
                    r"row_gap (\d+) row_stops (\d+) ready_gap (\d+) ready_stops (\d+) "
                    r"result PASS cycles (\d+) window (\d+) (\d+) rate (\S+)(?: bound (\S+))?")
BOUND = re.compile(r"^batch \S+ seed 0x[0-9a-f]+: CYCLES (\d+) COMPRESSIONS (\d+), rate bound (\d+)")
FAIL = re.compile(r"^BENCH FAIL (?:stress batch \d+ seed \d+ shape \S+|\S+): (.*)$")


class Run:
    """One simulation over a contiguous range of batch seeds."""

    def __init__(self, job, first, count, command, folder):
        self.job = job
        self.first = first
        self.count = count
        self.log = os.path.join(folder, f"seeds_{first}_{first + count - 1}.log")
        self.started = {}
        self.finished = set()
        self.read_to = 0
        self.partial = ""
        self.failure = None
        self.bound = None
        self.passed = False
        self.last_line_time = time.time()
        with open(self.log, "w") as out:
            self.process = subprocess.Popen(
                command + ["+test=stress", f"+seed={first}", f"+stress_count={count}"],
                stdout=out, stderr=subprocess.STDOUT, start_new_session=True)

    def new_lines(self):
        with open(self.log, errors="replace") as log:
            log.seek(self.read_to)
            text = self.partial + log.read()
            self.read_to = log.tell()
        lines = text.split("\n")
        self.partial = lines.pop()
        if lines:
            self.last_line_time = time.time()
        return lines

    def stop(self):
        if self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGTERM)
            try:
                self.process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(self.process.pid, signal.SIGKILL)
                self.process.wait()


def batch_record(match, result):
    record = {
        "seed": int(match.group(2)),
        "shape": match.group(3),
        "compressions": int(match.group(4)),
        "row_gap": int(match.group(5)),
        "row_stops": int(match.group(6)),
        "ready_gap": int(match.group(7)),
        "ready_stops": int(match.group(8)),
        "result": result,
        "cycles": "",
        "window_cycles": "",
        "window_compressions": "",
        "rate": "",
        "reason": "",
        "bound": "",
    }
    if result == "PASS":
        record["cycles"] = int(match.group(9))
        record["window_cycles"] = int(match.group(10))
        record["window_compressions"] = int(match.group(11))
        record["rate"] = "" if match.group(12) == "-" else float(match.group(12))
        if match.group(13) not in (None, "-"):
            record["bound"] = int(match.group(13))
    return record


# The window of a batch that failed after the bench checked it against the rate bound
def add_bound(record, match):
    record["window_cycles"] = int(match.group(1))
    record["window_compressions"] = int(match.group(2))
    record["bound"] = int(match.group(3))
    if record["window_compressions"]:
        record["rate"] = round(record["window_cycles"] / record["window_compressions"], 3)


def missed_bound(record):
    return record["bound"] != "" and record["window_compressions"] < record["bound"]


def gaps_text(record):
    return (f"row gap {record['row_gap']}% stops {record['row_stops']}, "
            f"ready gap {record['ready_gap']}% stops {record['ready_stops']}")


def free_streams(record):
    return not (record["row_gap"] or record["row_stops"] or record["ready_gap"] or
                record["ready_stops"])


def print_record(record):
    if record["result"] == "PASS":
        rate = "-" if record["rate"] == "" else f"{record['rate']:.3f}"
        outcome = f"PASS  cycles {record['cycles']}  rate {rate}"
    else:
        outcome = f"FAIL  {record['reason']}"
    print(f"seed {record['seed']:>6}  shape {record['shape']}  compressions {record['compressions']}  "
          f"{gaps_text(record)}  {outcome}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="simulation command, plusargs are appended")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first batch")
    parser.add_argument("--count", type=int, default=60, help="batches in all")
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    parser.add_argument("--out", required=True, help="folder for the logs and the batch table")
    parser.add_argument("--quiet-seconds", type=int, default=900,
                        help="wall time without a new line after which a simulation is stopped")
    args = parser.parse_args()
    if args.count < 1 or args.jobs < 1:
        parser.error("--count and --jobs must be at least 1")

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.startswith("seeds_") and name.endswith(".log"):
            os.remove(os.path.join(args.out, name))
    command = shlex.split(args.simulate)

    # Seed ranges, one a job
    jobs = min(args.jobs, args.count)
    ranges = []
    first = args.seed
    for job in range(jobs):
        count = args.count // jobs + (1 if job < args.count % jobs else 0)
        ranges.append((first, count))
        first += count

    began = time.time()
    records = []
    runs = [Run(job, first, count, command, args.out) for job, (first, count) in enumerate(ranges)]
    job_text = f"{jobs} job" if jobs == 1 else f"{jobs} jobs"
    print(f"stress: seeds {args.seed} to {args.seed + args.count - 1} in {job_text}, logs in {args.out}",
          flush=True)

    def stop_all(signum, frame):
        for run in runs:
            run.stop()
        sys.exit(1)

    signal.signal(signal.SIGINT, stop_all)
    signal.signal(signal.SIGTERM, stop_all)

    while runs:
        time.sleep(1)
        for run in list(runs):
            ended = run.process.poll() is not None
            for line in run.new_lines():
                match = START.match(line)
                if match:
                    run.started[int(match.group(2))] = match
                    run.bound = None
                match = BOUND.match(line)
                if match:
                    run.bound = match
                match = RESULT.match(line)
                if match:
                    run.finished.add(int(match.group(2)))
                    records.append(batch_record(match, "PASS"))
                    print_record(records[-1])
                match = FAIL.match(line)
                if match and run.failure is None:
                    run.failure = match.group(1)
                if line.strip() == "BENCH PASS":
                    run.passed = True
            if not ended and time.time() - run.last_line_time > args.quiet_seconds:
                run.stop()
                run.failure = f"no output for {args.quiet_seconds} s of wall time, simulation stopped"
                ended = True
            if not ended:
                continue
            runs.remove(run)
            if run.passed and run.process.returncode == 0 and len(run.finished) == run.count:
                continue

            # The batch that was running fails, and the rest of the range runs again
            open_seeds = sorted(set(run.started) - run.finished)
            reason = run.failure or f"simulation ended with exit code {run.process.returncode}"
            if open_seeds:
                failed = open_seeds[0]
                record = batch_record(run.started[failed], "FAIL")
                record["reason"] = reason
                if run.bound:
                    add_bound(record, run.bound)
                records.append(record)
                print_record(record)
                again = f"  log {run.log}; again: make stress STRESS_SEED={failed} STRESS_COUNT=1"
                if failed > run.first:
                    again += (f", or after the batches before it: make stress STRESS_SEED={run.first} "
                              f"STRESS_COUNT={failed - run.first + 1}")
                print(again, flush=True)
                rest = run.first + run.count - failed - 1
                if rest > 0:
                    runs.append(Run(run.job, failed + 1, rest, command, args.out))
            else:
                missing = run.count - len(run.finished)
                print(f"seeds {run.first} to {run.first + run.count - 1}: {reason}; {missing} batches "
                      f"not run (log {run.log})", flush=True)
                for seed in range(run.first, run.first + run.count):
                    if seed not in run.finished:
                        records.append({"seed": seed, "shape": "", "compressions": "", "row_gap": 0,
                                        "row_stops": 0, "ready_gap": 0, "ready_stops": 0,
                                        "result": "NOT RUN", "cycles": "", "window_cycles": "",
                                        "window_compressions": "", "rate": "", "reason": reason,
                                        "bound": ""})

    # Batch table and summary
    records.sort(key=lambda record: record["seed"])
    with open(os.path.join(args.out, "batches.csv"), "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(records[0].keys()))
        writer.writeheader()
        writer.writerows(records)

    passed = [record for record in records if record["result"] == "PASS"]
    failed = [record for record in records if record["result"] == "FAIL"]
    not_run = [record for record in records if record["result"] == "NOT RUN"]
    rated = [record for record in passed if record["rate"] != ""]
    free = [record for record in rated if free_streams(record)]
    bounded = [record for record in records if record["bound"] != ""]
    missed = [record for record in bounded if missed_bound(record)]
    wall = time.time() - began

    lines = [f"stress: {len(records)} batches, {len(passed)} passed, {len(failed)} failed, "
             f"{len(not_run)} not run, seeds {args.seed} to {args.seed + args.count - 1}, "
             f"{job_text}, {wall:.0f} s"]
    if rated:
        worst = max(rated, key=lambda record: record["rate"])
        lines.append(f"worst rate {worst['rate']:.3f} cycles per compression: seed {worst['seed']} "
                     f"shape {worst['shape']} ({gaps_text(worst)})")
    if free:
        worst = max(free, key=lambda record: record["rate"])
        lines.append(f"worst rate with both streams free {worst['rate']:.3f}: seed {worst['seed']} "
                     f"shape {worst['shape']}")
    lines.append(f"rate bound: {len(bounded)} batches under it, {len(missed)} missed it")
    for record in missed:
        lines.append(f"missed the rate bound: seed {record['seed']} shape {record['shape']}: "
                     f"COMPRESSIONS {record['window_compressions']} with "
                     f"CYCLES {record['window_cycles']}, bound {record['bound']}")
    for record in failed:
        lines.append(f"failed: seed {record['seed']} shape {record['shape']} ({gaps_text(record)}): "
                     f"{record['reason']}")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if len(passed) == args.count else 1


if __name__ == "__main__":
    sys.exit(main())
