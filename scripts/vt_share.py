#!/usr/bin/env python3
# ==============================================================================
# vt_share.py : threshold flavours of the cells at each level
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)", re.I)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_def(path):
    """Masters of the COMPONENTS section, counted."""
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] += 1
    if not inside:
        sys.exit(f"vt_share: {path} has no COMPONENTS section")
    return masters


def read_verilog(path, module):
    """Masters instantiated in one module of a structural netlist, counted."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"vt_share: {path} has no module {module}")
    masters = Counter()
    for statement in body.group(1).split(";")[1:]:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            masters[match.group(1)] += 1
    return masters


def read_level(path, level):
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, level)


# ------------------------------------------------------------------------------
# Counting
# ------------------------------------------------------------------------------

def classify(masters, levels):
    """Cells by flavour, physical cells, instances of other levels, macros and the rest."""
    counts = {"flavour": Counter(), "physical": Counter(), "blocks": Counter(),
              "macros": Counter(), "unknown": Counter()}
    for master, number in masters.items():
        flavour = FLAVOUR.search(master)
        if PHYSICAL.match(master):
            counts["physical"][master] += number
        elif master in levels:
            counts["blocks"][master] += number
        elif flavour:
            counts["flavour"][FLAVOURS[flavour.group(1)]] += number
        elif master.startswith(("fakeram", "fakeregfile")):
            counts["macros"][master] += number
        else:
            counts["unknown"][master] += number
    return counts


def flatten(level, counts, seen=()):
    """Counts of a level with every block instance expanded."""
    if level in seen:
        sys.exit(f"vt_share: {level} instantiates itself")
    total = {key: Counter(value) for key, value in counts[level].items()}
    for block, number in counts[level]["blocks"].items():
        inner = flatten(block, counts, seen + (level,))
        for key in ("flavour", "physical", "macros", "unknown"):
            for name, value in inner[key].items():
                total[key][name] += number * value
    return total


def share(counts):
    cells = sum(counts["flavour"].values())
    return cells, (100.0 * counts["flavour"]["SLVT"] / cells if cells else 0.0)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour at each level and overall.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level's netlist (.v) or DEF; the top last")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="highest SLVT share, percent")
    arguments = parser.parse_args()

    files = dict(entry.split("=", 1) for entry in arguments.level)
    levels = list(files)
    top = levels[-1]
    counts = {}
    for level, path in files.items():
        counts[level] = classify(read_level(path, level), levels)
        print(f"{level}: {path}")

    failures = 0
    rows = [(level, counts[level]) for level in levels[:-1]]
    rows.append((f"{top} own", counts[top]))
    blocks = ", ".join(f"{n} x {b}" for b, n in sorted(counts[top]["blocks"].items()))
    rows.append((f"overall ({blocks or 'no blocks'})", flatten(top, counts)))

    # Table
    print()
    print(f"{'level':44s} {'cells':>8s} {'RVT':>8s} {'LVT':>8s} {'SLVT':>8s} {'SRAM':>6s} {'SLVT %':>7s} "
          f"{'physical':>9s} {'macros':>7s}  verdict")
    for name, level_counts in rows:
        cells, slvt_pct = share(level_counts)
        flavour = level_counts["flavour"]
        verdict = "PASS" if cells and slvt_pct <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{name:44s} {cells:8d} {flavour['RVT']:8d} {flavour['LVT']:8d} {flavour['SLVT']:8d} "
              f"{flavour['SRAM']:6d} {slvt_pct:7.2f} {sum(level_counts['physical'].values()):9d} "
              f"{sum(level_counts['macros'].values()):7d}  {verdict}")

    # Cells outside the share
    print()
    for name, level_counts in rows:
        physical = ", ".join(f"{m} {n}" for m, n in sorted(level_counts["physical"].items())) or "none"
        macros = ", ".join(f"{m} {n}" for m, n in sorted(level_counts["macros"].items())) or "none"
        print(f"{name}: physical {physical}; macros {macros}")
        if level_counts["unknown"]:
            failures += 1
            print(f"{name}: FAIL, masters of no known flavour: "
                  + ", ".join(f"{m} {n}" for m, n in sorted(level_counts["unknown"].items())))

    print()
    print(f"vt share: {'FAIL' if failures else 'PASS'}, SLVT limit {arguments.limit:g}% of cells "
          f"without fill, tap and decap")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
