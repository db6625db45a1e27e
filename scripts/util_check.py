#!/usr/bin/env python3
# ==============================================================================
# util_check.py : placed utilization of each floorplan region
# ==============================================================================

import argparse
import glob
import os
import re
import sys

START_UTILIZATION_PCT = 60.0
MIDDLE_WIDTH = 240.0
STRIPS = r"u_(bank\d+|delivery)$"
PHYSICAL_FILL = re.compile(r"^(FILLER|FILL|DECAP)", re.I)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Macro sizes and classes, and site heights."""
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], words[0]
                elif words[0] == "CLASS" and kind == "MACRO" and name:
                    classes.setdefault(name, words[1])
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        sizes.setdefault(name, size)
                    else:
                        sites.setdefault(name, size)
                elif words[0] == "END" and words[1:2] == [name]:
                    name = kind = None
    return sizes, classes, sites


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "count": int(count_x) * int(count_y), "step": int(step_x) / units})

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"util_check: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components.append({
            "name": head.group(1).replace("\\", ""),
            "master": head.group(2),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    return rows, components


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def row_area(rows, sites, box):
    """Placeable row area inside a box; a row counts where its middle lies in the box."""
    x1, y1, x2, y2 = box
    area = 0.0
    for row in rows:
        height = sites[row["site"]][1]
        if not y1 <= row["y"] + height / 2 < y2:
            continue
        left = max(row["x"], x1)
        right = min(row["x"] + row["count"] * row["step"], x2)
        if right > left:
            area += (right - left) * height
    return area


def rows_box(rows, sites):
    return (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows),
            max(r["y"] + sites[r["site"]][1] for r in rows))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def partition_regions(core):
    """West end, middle 240 um and east end of a partition strip."""
    x1, y1, x2, y2 = core
    middle = (x1 + x2) / 2
    return [
        ("west end", (x1, y1, middle - MIDDLE_WIDTH / 2, y2)),
        ("middle 240 um", (middle - MIDDLE_WIDTH / 2, y1, middle + MIDDLE_WIDTH / 2, y2)),
        ("east end", (middle + MIDDLE_WIDTH / 2, y1, x2, y2)),
    ]


def top_regions(core, strips):
    """North strip, channels, south margin and the margins beside the strips."""
    x1, y1, x2, y2 = core
    strips = sorted(strips, key=lambda s: -s[1][1])
    left = min(s[1][0] for s in strips)
    right = max(s[1][2] for s in strips)
    regions = [("north strip", (x1, strips[0][1][3], x2, y2))]
    for (upper, upper_box), (lower, lower_box) in zip(strips, strips[1:]):
        regions.append((f"channel {upper}-{lower}", (left, lower_box[3], right, upper_box[1])))
    regions.append(("south margin", (x1, y1, x2, strips[-1][1][1])))
    regions.append(("west margin", (x1, strips[-1][1][1], left, strips[0][1][3])))
    regions.append(("east margin", (right, strips[-1][1][1], x2, strips[0][1][3])))
    return [(name, box) for name, box in regions if box[2] > box[0] and box[3] > box[1]]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def measure(path, sizes, classes, sites, strip_pattern, placed):
    rows, components = read_def(path)
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    unplaced = [c["name"] for c in components if c["x"] is None and placed]
    if not rows:
        return {"error": "no rows"}
    if missing or unplaced:
        return {"error": f"{len(missing)} masters without LEF ({', '.join(missing[:5])}), "
                         f"{len(unplaced)} unplaced ({', '.join(unplaced[:5])})"}
    core = rows_box(rows, sites)
    strips = [(c["name"], outline(c, sizes)) for c in components
              if re.match(strip_pattern, c["name"]) and c["x"] is not None]
    blocks = [c for c in components if classes.get(c["master"]) == "BLOCK"]
    cells = [c for c in components if classes.get(c["master"]) != "BLOCK" and not PHYSICAL_FILL.match(c["master"])]
    return {
        "core": core,
        "rows": rows,
        "strips": strips,
        "block_area": sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in blocks),
        "cells": cells,
    }


def main():
    parser = argparse.ArgumentParser(description="Reports the placed utilization of a level and of each of "
                                     "its floorplan regions.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--strips", default=STRIPS, help="instances that are partition strips at the top")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeram*.lef")) + arguments.lef
    sizes, classes, sites = read_lef(lefs)

    failures = []
    results = {}
    for stage, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
        print(f"{stage} {arguments.level}: {path}")
        results[stage] = measure(path, sizes, classes, sites, arguments.strips, stage == "placed")
        if "error" in results[stage]:
            failures.append(f"{stage}: {results[stage]['error']}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("utilization: FAIL, not measured")
        return 1

    # Whole level
    print()
    print(f"{'stage':10s} {'core um2':>10s} {'macro um2':>10s} {'cell um2':>10s} {'row um2':>10s} "
          f"{'all / core %':>13s} {'cells / rows %':>15s}")
    whole = {}
    for stage, result in results.items():
        # At the top the partition strips are taken off the core, as they hold none of its cells
        x1, y1, x2, y2 = result["core"]
        strip_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in result["strips"])
        core_area = (x2 - x1) * (y2 - y1) - strip_area
        cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in result["cells"])
        rows = row_area(result["rows"], sites, result["core"])
        macro_area = result["block_area"] - strip_area
        whole[stage] = 100 * (cell_area + macro_area) / core_area
        print(f"{stage:10s} {core_area:10.1f} {macro_area:10.1f} {cell_area:10.1f} {rows:10.1f} "
              f"{whole[stage]:13.1f} {100 * cell_area / rows:15.1f}")
    if not results["placed"]["strips"]:
        print(f"placement moved utilization from {whole['floorplan']:.1f}% to {whole['placed']:.1f}% "
              f"against the {START_UTILIZATION_PCT:.0f}% start ({whole['placed'] - START_UTILIZATION_PCT:+.1f} points)")

    # Regions of the placed level
    placed = results["placed"]
    if placed["strips"]:
        regions = top_regions(placed["core"], placed["strips"])
    else:
        regions = partition_regions(placed["core"])
    totals = {name: [0, 0.0] for name, _ in regions}
    stray = []
    for cell in placed["cells"]:
        box = outline(cell, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        region = next((name for name, region_box in regions if inside(centre, region_box)), None)
        if region is None:
            stray.append(cell["name"])
            continue
        totals[region][0] += 1
        totals[region][1] += (box[2] - box[0]) * (box[3] - box[1])

    print()
    print(f"{'region':32s} {'x1':>8s} {'y1':>8s} {'x2':>8s} {'y2':>8s} {'cells':>7s} {'cell um2':>9s} "
          f"{'row um2':>9s} {'util %':>7s}")
    for name, box in regions:
        count, area = totals[name]
        rows = row_area(placed["rows"], sites, box)
        utilization = 100 * area / rows if rows else (0.0 if not count else float("inf"))
        print(f"{name:32s} {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f} {count:7d} {area:9.1f} "
              f"{rows:9.1f} {utilization:7.1f}")
        if utilization > 100.0:
            failures.append(f"{name} holds {area:.1f} um2 of cells on {rows:.1f} um2 of rows")
    if stray:
        failures.append(f"{len(stray)} cells lie in no region, inside a partition strip ({', '.join(stray[:3])})")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"utilization: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
