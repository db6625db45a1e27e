# =============================================================================
# eco_budget.py : cells added and moved by the B0 ECO
# =============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT:COPIES",
                        help="a level's sign-off report and its number of copies in the design")
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    args = parser.parse_args()

    failures = []
    totals = {"cells_added": 0, "cells_moved": 0}
    print(f"{'level':<14} {'copies':>6} {'added':>6} {'moved':>6} {'removed':>8} {'resized':>8}")
    for entry in args.level:
        try:
            name, rest = entry.split("=", 1)
            path, copies = rest.rsplit(":", 1)
            copies = int(copies)
        except ValueError:
            sys.exit(f"eco_budget: cannot read --level {entry}")
        try:
            figures = json.load(open(path))["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: no figures in {path} ({error})")
            continue
        row = {}
        for key in ("cells_added", "cells_moved", "cells_removed", "cells_resized"):
            value = figures.get(key)
            if isinstance(value, dict):
                value = value.get("value")
            row[key] = value
        missing = [key for key in totals if not isinstance(row[key], (int, float))]
        if missing:
            failures.append(f"{name}: {path} gives no {', '.join(missing)}")
            continue
        for key in totals:
            totals[key] += copies * row[key]
        print(f"{name:<14} {copies:>6} {row['cells_added']:>6} {row['cells_moved']:>6} "
              f"{row['cells_removed'] if row['cells_removed'] is not None else '-':>8} "
              f"{row['cells_resized'] if row['cells_resized'] is not None else '-':>8}")

    print(f"{'design':<14} {'':>6} {totals['cells_added']:>6} {totals['cells_moved']:>6}")
    if totals["cells_added"] > args.max_added:
        failures.append(f"{totals['cells_added']} cells added, over {args.max_added}")
    if totals["cells_moved"] > args.max_moved:
        failures.append(f"{totals['cells_moved']} cells moved, over {args.max_moved}")
    for failure in failures:
        print(f"eco_budget: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"eco_budget: PASS {totals['cells_added']} added of {args.max_added}, "
          f"{totals['cells_moved']} moved of {args.max_moved}")


if __name__ == "__main__":
    main()
