#!/usr/bin/env python3
# ==============================================================================
# ci_open.py : whether a failed CI target is excused by signoff/pending
# ==============================================================================
"""A failed target is excused when signoff/pending lists the target itself,
or when the target wrote the list of its failed items and pending lists
every one of them as TARGET:ITEM. An item that is not listed, an empty or
missing list, or a list that cannot be read leaves the failure standing."""

import argparse
import os
import sys


def pending_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                names.add(fields[0])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--failed", help="the target's list of failed items, if it writes one")
    args = parser.parse_args()

    names = pending_names(args.pending)
    if args.target in names:
        print(f"ci: {args.target} is listed as open in {args.pending}")
        return 0
    if not args.failed or not os.path.exists(args.failed):
        print(f"ci: {args.target} is not listed, and wrote no list of failed items")
        return 1
    with open(args.failed) as handle:
        items = [line.strip() for line in handle if line.strip()]
    if not items:
        print(f"ci: {args.target} failed without naming a failed item")
        return 1
    unlisted = [item for item in items if f"{args.target}:{item}" not in names]
    for item in items:
        state = "open in pending" if item not in unlisted else "NOT LISTED"
        print(f"ci: {args.target} item {item}: {state}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
