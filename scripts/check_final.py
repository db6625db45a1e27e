#!/usr/bin/env python3
# ==============================================================================
# check_final.py : slack, routing and limits of a level's final report
# ==============================================================================

import argparse
import re
import sys

# Report lines
SLACK = re.compile(r"^slack\s+(\w+)\s+(setup|hold)\s+wns\s+(-?[0-9.]+) ps\s+tns\s+(-?[0-9.]+) ps$")
COUNTS = {
    "drc": re.compile(r"^drc\s+(\d+) router violations$"),
    "unrouted": re.compile(r"^unrouted\s+(\d+) signal nets$"),
    "antenna": re.compile(r"^antenna\s+(\d+) nets$"),
}
LIMITS = re.compile(r"^limits\s+(\d+) slew, (\d+) capacitance, (\d+) fanout violations$")
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    slacks = {}
    counts = {}
    limits = None
    with open(args.report) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                if line.startswith("# worst"):
                    break
                continue
            match = SLACK.match(line)
            if match:
                corner, check, wns, tns = match.groups()
                slacks[(corner, check)] = (float(wns), float(tns))
                continue
            match = LIMITS.match(line)
            if match:
                limits = tuple(int(value) for value in match.groups())
                continue
            for name, pattern in COUNTS.items():
                match = pattern.match(line)
                if match:
                    counts[name] = int(match.group(1))

    failures = []
    for corner in CORNERS:
        for check in ("setup", "hold"):
            if (corner, check) not in slacks:
                failures.append(f"no {check} slack at {corner} in the report")
                continue
            wns, tns = slacks[(corner, check)]
            print(f"{check:5s} {corner:4s}  WNS {wns:8.1f} ps  TNS {tns:10.1f} ps")
            if wns < 0:
                failures.append(f"{check} misses at {corner} by {-wns:.1f} ps")
    for name in COUNTS:
        if name not in counts:
            failures.append(f"no {name} count in the report")
            continue
        print(f"{name:9s} {counts[name]}")
        if counts[name] > 0:
            failures.append(f"{counts[name]} {name}")
    if limits is None:
        failures.append("no limits line in the report")
    else:
        print(f"limits    {limits[0]} slew, {limits[1]} capacitance, {limits[2]} fanout")
        if sum(limits) > 0:
            failures.append(f"{sum(limits)} slew, capacitance or fanout violations")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"final report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
