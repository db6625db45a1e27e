#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : hold a level's layout to its floorplan targets
# ==============================================================================

import argparse
import glob
import os
import re
import sys

SLICE_WIDTH = 30.0
SLICE_END_MARGIN = 1.8
TARGET_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL = 12.0
CONTROL_SPAN = 60.0
MAX_LAYER = {"uoc_bank": "M5", "uoc_delivery": "M6", "siskin_uoc": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "FN": "MY"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = {
                "master": match.group(2),
                "x": float(match.group(4)) / units,
                "y": float(match.group(5)) / units,
                "orient": match.group(6),
            }
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = {"master": match.group(2), "x": None}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    return {"die": die, "components": components, "pins": pins}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    """Each check prints its line; a failed one is also kept under its item
    name (its words joined by hyphens), so that a pending row can name one
    item of the check and no other."""

    def __init__(self):
        self.failures = 0
        self.failed = []

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {figure}")
        if not passed:
            self.failures += 1
            self.failed.append("-".join(name.split()))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    if abs(pin["y"] - y2) < 0.5:
        return "north"
    if abs(pin["y"] - y1) < 0.5:
        return "south"
    if abs(pin["x"] - x1) < 0.5:
        return "west"
    if abs(pin["x"] - x2) < 0.5:
        return "east"
    return "inside"


def check_pins(report, layout, rules):
    die = layout["die"]
    pins = layout["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    report.check("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)}")
    for label, pattern, test in rules:
        chosen = [name for name in pins if re.match(pattern, name) and pins[name]["x"] is not None]
        wrong = [name for name in chosen if not test(name, pins[name], edge_of(pins[name], die))]
        figure = f"{len(chosen) - len(wrong)} of {len(chosen)}"
        if wrong:
            figure += f", such as {wrong[0]} at ({pins[wrong[0]]['x']:.2f}, {pins[wrong[0]]['y']:.2f})"
        report.check(label, bool(chosen) and not wrong, figure)


def slice_x(strip_x, strip_width, slice_index):
    # Four columns at each end of a strip, as flow/common/slices.tcl places them
    if slice_index < 4:
        return strip_x + SLICE_END_MARGIN + slice_index * SLICE_WIDTH
    east = strip_x + strip_width - SLICE_END_MARGIN - 4 * SLICE_WIDTH
    return east + (slice_index - 4) * SLICE_WIDTH


def in_slice(x, strip_x, strip_width, slice_index):
    start = slice_x(strip_x, strip_width, slice_index)
    return start <= x <= start + SLICE_WIDTH


def check_layers(report, layout, level, settings):
    limit = MAX_LAYER[level]
    report.check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == limit,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, target {limit}")
    top = LAYER_ORDER.index(limit)
    high = [name for name, pin in layout["pins"].items()
            if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top]
    report.check("pin layers", not high, f"{len(high)} pins above {limit}")


def utilization(layout, sizes, settings):
    x1, y1, x2, y2 = [float(v) for v in settings["CORE_AREA"].split()]
    area = 0.0
    missing = set()
    for component in layout["components"].values():
        if component["master"] in sizes:
            width, height = sizes[component["master"]]
            area += width * height
        else:
            missing.add(component["master"])
    return area / ((x2 - x1) * (y2 - y1)), missing


def check_utilization(report, layout, sizes, settings):
    value, missing = utilization(layout, sizes, settings)
    report.check("cell views", not missing, f"{len(missing)} masters without LEF")
    report.check("utilization at floorplan", abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * value:.1f}%, target {100 * TARGET_UTILIZATION:.0f} +- "
                 f"{100 * UTILIZATION_TOLERANCE:.0f}")


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def check_bank(report, layout, sizes):
    x1, y1, x2, y2 = layout["die"]
    middle = (x1 + x2) / 2
    macros = {name: c for name, c in layout["components"].items()
              if c["master"].startswith("fakeram")}
    report.check("macro count", len(macros) == 8, f"{len(macros)} macros")

    orients = sorted({c["orient"] for c in macros.values()})
    report.check("macro orientation", all(o in ORIENTATIONS for o in orients),
                 "orientations " + " ".join(ORIENTATIONS.get(o, o) for o in orients))

    rows = {round(c["y"], 3) for c in macros.values() if c["x"] is not None}
    report.check("macros in one row", len(rows) == 1, f"{len(rows)} distinct y")

    # Macro m lies wholly in column m, four columns at each end of the strip
    slice_of = {}
    for name, c in macros.items():
        match = re.search(r"g_macro\[(\d+)\]", name)
        if match and c["x"] is not None:
            slice_of[int(match.group(1))] = c
    misplaced = []
    for m, c in slice_of.items():
        width, _ = sizes.get(c["master"], (0.0, 0.0))
        if not (in_slice(c["x"], x1, x2 - x1, m) and in_slice(c["x"] + width, x1, x2 - x1, m)):
            misplaced.append(m)
    report.check("macro m in column m", len(slice_of) == 8 and not misplaced,
                 f"{len(slice_of) - len(misplaced)} of {len(slice_of)}")

    def control(name, pin, edge):
        return edge == "north" and abs(pin["x"] - middle) <= CONTROL_SPAN

    def data(name, pin, edge):
        return edge == "south" and in_slice(pin["x"], x1, x2 - x1, (bit_index(name) % 64) // 8)

    check_pins(report, layout, [
        ("control pins mid north", r"(clk|rst_n|scan_|cmp_|hit_|mem_|tagw_|inval_)", control),
        ("data pins south by slice", r"(rd_data|wr_data)\[", data),
    ])


def check_delivery(report, layout, sizes):
    x1, y1, x2, y2 = layout["die"]
    middle = (x1 + x2) / 2

    def read_data(name, pin, edge):
        return edge == "north" and in_slice(pin["x"], x1, x2 - x1, (bit_index(name) % 64) // 8)

    def queue_data(name, pin, edge):
        return edge == "south" and in_slice(pin["x"], x1, x2 - x1, (bit_index(name) % 64) // 8)

    def queue_control(name, pin, edge):
        return edge == "south" and abs(pin["x"] - middle) <= CONTROL_SPAN

    def fill(name, pin, edge):
        return edge == "west"

    def control(name, pin, edge):
        return edge == "north" and abs(pin["x"] - middle) <= CONTROL_SPAN

    check_pins(report, layout, [
        ("read data north by slice", r"(rd_data\d|wr_data)\[", read_data),
        ("queue data south by slice", r"uop_data\[", queue_data),
        ("queue control mid south", r"uop_(valid|count)", queue_control),
        ("fill pins on the west edge", r"fill_(?!disable)", fill),
        ("control pins mid north", r"(clk|rst_n|scan_|rdd_|wr_req|wr_set|wr_tag|wr_grant|inval_|fill_disable)",
         control),
    ])


def check_top(report, layout, sizes):
    x1, y1, x2, y2 = layout["die"]
    width, height = x2 - x1, y2 - y1
    middle = (x1 + x2) / 2
    report.check("outline 2:1", abs(width / height - 2.0) <= 0.01, f"{width:.3f} x {height:.3f} um")

    order = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_delivery"]
    strips = []
    for name in order:
        c = layout["components"].get(name)
        if not c or c["x"] is None or c["master"] not in sizes:
            report.check(f"partition {name}", False, "missing, unplaced or without LEF")
            return
        strip_width, strip_height = sizes[c["master"]]
        strips.append((name, c["x"], c["y"], strip_width, strip_height, c["orient"]))

    report.check("partitions R0", all(s[5] == "N" for s in strips),
                 " ".join(f"{s[0]}:{ORIENTATIONS.get(s[5], s[5])}" for s in strips))
    report.check("strips aligned", len({round(s[1], 3) for s in strips}) == 1 and
                 len({round(s[3], 3) for s in strips}) == 1,
                 f"x {sorted({round(s[1], 3) for s in strips})}")
    stacked = all(strips[i][2] > strips[i + 1][2] for i in range(len(strips) - 1))
    report.check("strips stacked bank 0 to delivery", stacked, "north to south")
    channels = [strips[i][2] - (strips[i + 1][2] + strips[i + 1][4]) for i in range(len(strips) - 1)]
    report.check("channels at most 12 um", stacked and all(0 < c <= MAX_CHANNEL for c in channels),
                 "channels " + " ".join(f"{c:.2f}" for c in channels) + " um")

    strip_x, strip_width = strips[-1][1], strips[-1][3]

    def fetch(name, pin, edge):
        return edge == "north" and abs(pin["x"] - middle) <= CONTROL_SPAN

    def queue_data(name, pin, edge):
        return edge == "south" and in_slice(pin["x"], strip_x, strip_width, (bit_index(name) % 64) // 8)

    def queue(name, pin, edge):
        return edge == "south"

    def fill(name, pin, edge):
        return edge == "west" and pin["y"] < y1 + height / 2

    def east_north(name, pin, edge):
        return edge == "east" and pin["y"] > y1 + height / 2

    def north_east_of_middle(name, pin, edge):
        return edge == "north" and pin["x"] > x1 + width / 2

    check_pins(report, layout, [
        ("fetch pins mid north", r"(clk$|lookup_)", fetch),
        ("queue data south by slice", r"uop_data\[", queue_data),
        ("queue control south", r"uop_(valid|count|credit)", queue),
        ("fill pins west, south end", r"fill_", fill),
        ("inval and register pins east", r"(inval_|reg_)", east_north),
        ("scan chain 15 pins east", r"scan_(in|out)\[15\]", east_north),
        ("other scan pins north, east of the middle", r"scan_(en$|in\[(\d|1[0-4])\]|out\[(\d|1[0-4])\])",
         north_east_of_middle),
    ])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(MAX_LAYER))
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--failed", help="file to list the failed items in, one a line")
    args = parser.parse_args()
    if args.failed:
        # A run that stops early leaves no list, so no item is excused
        if os.path.exists(args.failed):
            os.remove(args.failed)

    lefs = list(args.lef)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs += glob.glob(os.path.join(platform, "asap7sc7p5t_28_[RL]_1x_*.lef"))
    lefs += glob.glob(os.path.join(platform, "fakeram*.lef"))
    lefs += glob.glob(os.path.join("build", "*", "abstract", "place", "*.lef"))
    sizes = read_lef_sizes(lefs)
    settings = read_config(args.config)
    report = Report()

    print(f"floorplan {args.level}: {args.floorplan}")
    floorplan = read_def(args.floorplan)
    if args.level != "siskin_uoc":
        check_utilization(report, floorplan, sizes, settings)

    print(f"placement {args.level}: {args.placed}")
    placed = read_def(args.placed)
    unplaced = [n for n, c in placed["components"].items() if c["x"] is None]
    report.check("cells placed", not unplaced, f"{len(unplaced)} unplaced")
    check_layers(report, placed, args.level, settings)
    {"uoc_bank": check_bank, "uoc_delivery": check_delivery, "siskin_uoc": check_top}[args.level](
        report, placed, sizes)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} checks failed")
    if args.failed:
        with open(args.failed, "w") as handle:
            handle.writelines(f"{item}\n" for item in report.failed)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
