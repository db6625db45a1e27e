#!/usr/bin/env python3
# ==============================================================================
# workload_placements.py : the dual-thread hit workload over random placements
# ==============================================================================
#
# Runs the testbench's workload run once for each seed with +workload_random,
# which draws the two codes' first sets and thread 1's lead from the seed, and
# reports the micro-ops per cycle of every run, their mean and the lowest,
# and the runs in which a lookup missed. Every run must pass the bench and
# print its placement, its figure and the model's summary once; a run that
# fails, or prints one of these lines not or twice, fails the study.

import argparse
import concurrent.futures
import csv
import re
import statistics
import subprocess
import sys

PLACEMENT = re.compile(r"^MEASURE workload_placement windows (\d+) set0 (\d+) set1 (\d+) lead (\d+)$")
FIGURE = re.compile(r"^FIGURE uops_per_cycle ([0-9.]+)$")
SUMMARY = re.compile(r"^summary: \d+ lookups, \d+ hits and (\d+) misses \(thread 0\), \d+ hits and (\d+) misses \(thread 1\)")


def verdict(lines):
    """The bench's own verdict: no BENCH FAIL, and BENCH PASS as the last line
    that is not the simulator's ('- ')."""
    own = [line for line in lines if not line.startswith("- ")]
    return not any("BENCH FAIL" in line for line in lines) and bool(own) and own[-1] == "BENCH PASS"


def parse(lines):
    placements = [m.groups() for m in map(PLACEMENT.match, lines) if m]
    figures = [m.group(1) for m in map(FIGURE.match, lines) if m]
    summaries = [m.groups() for m in map(SUMMARY.match, lines) if m]
    if len(placements) != 1 or len(figures) != 1 or len(summaries) != 1:
        return None
    return tuple(int(x) for x in placements[0]), float(figures[0]), sum(int(x) for x in summaries[0])


def run(bench, seed, windows, extra):
    command = [bench, "+test=workload", "+workload_random", f"+workload_windows={windows}",
               f"+seed={seed}"] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not verdict(lines):
        return seed, None, f"exit {result.returncode}, no BENCH PASS"
    parsed = parse(lines)
    if parsed is None:
        return seed, None, "no single placement, figure and summary line"
    return seed, parsed, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the testbench executable")
    parser.add_argument("--windows", type=int, nargs="+", required=True, help="windows in each code")
    parser.add_argument("--runs", type=int, required=True, help="placements for each number of windows")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--floor", type=float, default=10.0, help="the figure counted against")
    parser.add_argument("--csv", required=True, help="each run's placement and figure")
    parser.add_argument("extra", nargs="*", help="plusargs for every run, after --")
    args = parser.parse_args()
    if args.runs < 1:
        sys.exit("--runs must be at least 1")

    rows = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for windows in args.windows:
            seeds = range(args.first_seed, args.first_seed + args.runs)
            for seed, parsed, error in pool.map(lambda s: run(args.bench, s, windows, args.extra), seeds):
                if error:
                    failures.append(f"windows {windows} seed {seed}: {error}")
                    continue
                (got_windows, set0, set1, lead), rate, misses = parsed
                if got_windows != windows:
                    failures.append(f"windows {windows} seed {seed}: the run reports {got_windows} windows")
                    continue
                rows.append((windows, seed, set0, set1, lead, rate, misses))

    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["windows", "seed", "set0", "set1", "lead", "uops_per_cycle", "misses"])
        writer.writerows(rows)

    for windows in args.windows:
        rates = [row for row in rows if row[0] == windows]
        if not rates:
            continue
        values = [row[5] for row in rates]
        lowest = min(rates, key=lambda row: row[5])
        below = sum(1 for value in values if value < args.floor)
        missing = sum(1 for row in rates if row[6])
        print(f"placements windows {windows}: {len(values)} runs, mean {statistics.mean(values):.2f}, "
              f"lowest {lowest[5]:.2f} (seed {lowest[1]}: sets {lowest[2]} and {lowest[3]}, lead {lowest[4]}), "
              f"highest {max(values):.2f}, {below} below {args.floor:g}, {missing} with misses")
    for failure in failures:
        print(f"placements FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
