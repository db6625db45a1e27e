#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : prepare the scan shift simulation of one level
# ==============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"scan_shift: {message}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

PORT = re.compile(r"^(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_netlist(path):
    """Modules of a structural netlist: ports, and the cells it uses."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        ports = []
        cells = {}
        for statement in match.group(2).split(";")[1:]:
            statement = statement.strip()
            port = PORT.match(statement)
            if port:
                direction, _, msb, lsb, names = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                for port_name in names.split(","):
                    ports.append((direction, port_name.strip(), width))
                continue
            if statement.startswith(("wire", "assign", "supply", "tri")) or not statement:
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cell = instance.group(1)
                cells[cell] = cells.get(cell, 0) + 1
        modules[name] = {"ports": ports, "cells": cells}
    if not modules:
        fail(f"no module in {path}")
    return modules


# ------------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------------

def read_report(path):
    """Own chains {bit: length} and chains through blocks {bit: (master, bit)}."""
    own = {}
    through = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 8 or not fields[0].isdigit():
            continue
        bit = int(fields[0])
        if fields[3] == "through":
            _, master, pin = fields[6].split("/")
            through[bit] = (master, int(re.search(r"\[(\d+)\]", pin).group(1)))
        else:
            own[bit] = int(fields[4])
    if not own and not through:
        fail(f"no chain in {path}")
    return own, through


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_group(tokens, position):
    """One Liberty group from its opening brace: (attributes, children)."""
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return (attributes, children), position + 1
        if token == "\\":
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            attributes[name] = value
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group, position = parse_group(tokens, position + 1)
                children.append((name, arguments, group))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    return (attributes, children), position


def read_liberty(paths, wanted):
    """Cell groups and bus types of the wanted cells, first file first."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*{([^}]*)}", text):
            width = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            if width and low:
                types[match.group(1)] = (int(width.group(1)), int(low.group(1)))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            position = match.end()
            for brace in re.finditer(r"[{}]", text[position:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = position + brace.end()
                    break
            tokens = TOKEN.findall(text[match.end():end])
            group, _ = parse_group(tokens, 0)
            cells[name] = (group, types)
    return cells


def expression(function):
    """A Liberty function as a Verilog expression."""
    if "'" in function:
        fail(f"postfix negation in '{function}' is not read")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def cell_model(name, group, types):
    """Behavioural Verilog of one cell from its Liberty group."""
    attributes, children = group
    pins = []
    lines = []
    states = set()
    inverses = {}
    sequential = False

    for kind, arguments, (pin_attributes, _) in children:
        if kind == "pin" and pin_attributes.get("direction") in ("input", "output", "inout"):
            pins.append((pin_attributes["direction"], arguments[0], "", pin_attributes))
        elif kind == "bus":
            msb, lsb = types[pin_attributes["bus_type"]]
            pins.append((pin_attributes["direction"], arguments[0], f"[{msb}:{lsb}] ", pin_attributes))
        elif kind == "pin" and pin_attributes.get("direction") == "internal":
            states.add(arguments[0])

    for kind, arguments, (group_attributes, _) in children:
        if kind == "ff":
            sequential = True
            state, state_inverse = arguments
            states.add(state)
            clock = expression(group_attributes["clocked_on"])
            next_state = expression(group_attributes["next_state"])
            events = ["posedge clocked_on"]
            lines.append(f"  wire clocked_on = {clock};")
            body = f"{state} <= {next_state};"
            if "clear" in group_attributes or "preset" in group_attributes:
                lines.append(f"  wire clear = {expression(group_attributes.get('clear', '0'))};")
                lines.append(f"  wire preset = {expression(group_attributes.get('preset', '0'))};")
                both = {"L": "1'b0", "H": "1'b1"}.get(group_attributes.get("clear_preset_var1", "L"), "1'bx")
                events += ["posedge clear", "posedge preset"]
                body = (f"if (clear && preset) {state} <= {both};\n"
                        f"    else if (clear) {state} <= 1'b0;\n"
                        f"    else if (preset) {state} <= 1'b1;\n"
                        f"    else {body}")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append(f"    {body}")
            inverses[state_inverse] = state
        elif kind == "latch":
            sequential = True
            state, state_inverse = arguments
            states.add(state)
            lines.append(f"  always @*")
            lines.append(f"    if ({expression(group_attributes['enable'])}) "
                         f"{state} = {expression(group_attributes['data_in'])};")
            inverses[state_inverse] = state
        elif kind == "statetable":
            gating = attributes.get("clock_gating_integrated_cell", "")
            if not gating.startswith("latch_posedge"):
                fail(f"{name}: statetable of a '{gating or 'plain'}' cell is not read")
            sequential = True
            state = next(iter(states))
            clock = next(p[1] for p in pins if p[3].get("clock_gate_clock_pin") == "true")
            enables = [p[1] for p in pins
                       if p[3].get("clock_gate_enable_pin") == "true"
                       or p[3].get("clock_gate_test_pin") == "true"]
            # The enable latch is open while the clock is low
            lines.append(f"  always @*")
            lines.append(f"    if (!{clock}) {state} = {' | '.join(enables)};")

    for direction, pin, width, pin_attributes in pins:
        if direction != "output":
            continue
        function = pin_attributes.get("function") or pin_attributes.get("state_function")
        if function:
            lines.append(f"  assign {pin} = {expression(function)};")
        elif not sequential:
            # A macro has no function. In shift mode its outputs reach only D pins.
            lines.append(f"  assign {pin} = '0;")
        else:
            fail(f"{name}: output {pin} has no function")

    header = [f"module {name} ("]
    header.append(",\n".join(f"  {d} {w}{p}" for d, p, w, _ in pins))
    header.append(");")
    declarations = [f"  reg {state};" for state in sorted(states)]
    declarations += [f"  wire {inverse} = ~{state};" for inverse, state in inverses.items()]
    return "\n".join(header + declarations + lines + ["endmodule", ""])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes cell models, wrapper and chain lengths "
                                     "for the scan shift testbench of one level.")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block as MODULE=NETLIST:REPORT")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--clocks", default="clk,reg_clk", help="clock ports, all driven by the shift clock")
    parser.add_argument("--bench", required=True, help="testbench source")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="build folder of the simulation")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists and reports
    netlists = [Path(arguments.netlist)]
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        fail(f"{arguments.netlist} has no module {arguments.level}")
    reports = {arguments.level: read_report(arguments.report)}
    for block in arguments.block:
        name, files = block.split("=", 1)
        netlist, report = files.split(":", 1)
        netlists.append(Path(netlist))
        block_modules = read_netlist(netlist)
        if name not in block_modules:
            fail(f"{netlist} has no module {name}")
        modules.update(block_modules)
        reports[name] = read_report(report)

    # Every scan flop of each module is on one of its chains
    for name, (own, _) in reports.items():
        flops = sum(count for cell, count in modules[name]["cells"].items() if cell.startswith("SDFH"))
        print(f"{name}: {flops} scan flops, chains {sum(own.values())} long in all")
        if flops != sum(own.values()):
            fail(f"{name} holds {flops} scan flops, its chains {sum(own.values())}")

    # Length of every chain at the level's ports
    ports = modules[arguments.level]["ports"]
    widths = {port: width for _, port, width in ports}
    chains = max(widths.get("scan_in", 0), 1)
    if widths.get("scan_out", 0) != widths.get("scan_in", 0):
        fail("scan_in and scan_out differ in width")
    own, through = reports[arguments.level]
    lengths = []
    for bit in range(chains):
        if bit in own:
            lengths.append(own[bit])
        elif bit in through:
            master, block_bit = through[bit]
            if master not in reports:
                fail(f"chain {bit} passes through {master}, whose netlist and report are not given")
            block_own, _ = reports[master]
            if block_bit not in block_own:
                fail(f"{master} has no chain {block_bit}")
            lengths.append(block_own[block_bit])
        else:
            fail(f"chain {bit} of {arguments.level} is in no report")
        print(f"chain {bit:2d}: {lengths[-1]} flops")

    # Cell models
    used = set()
    for module in modules.values():
        used.update(module["cells"])
    used -= set(modules)
    liberty = read_liberty(arguments.liberty, used)
    missing = sorted(used - set(liberty))

    # Only flops with an asynchronous clear or preset may stay off the chains
    plain = {}
    for name, ((_, children), _) in liberty.items():
        for kind, _, (group_attributes, _) in children:
            if kind == "ff" and not name.startswith("SDF") \
                    and "clear" not in group_attributes and "preset" not in group_attributes:
                plain[name] = sum(module["cells"].get(name, 0) for module in modules.values())
    if plain:
        fail(f"flops off the chains: {plain}")
    models = [f"// cell models from Liberty functions, for {arguments.level}", "`timescale 1ns/1ps", ""]
    for name in sorted(liberty):
        group, types = liberty[name]
        models.append(cell_model(name, group, types))
    for name in missing:
        # Physical-only cells (taps, fill) have no Liberty and no pins
        models.append(f"module {name};\nendmodule\n")
    (out / "scan_cells.v").write_text("\n".join(models))

    # Chain lengths
    longest = max(lengths)
    package = [
        "`timescale 1ns/1ps",
        "package scan_setup_pkg;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"  localparam int MAX_LENGTH = {longest};",
        f"  localparam logic [31:0] SEED = 32'd{arguments.seed};",
        "endpackage",
        "",
    ]
    (out / "scan_setup_pkg.sv").write_text("\n".join(package))

    # Wrapper: clocks from the testbench, other inputs low
    clocks = arguments.clocks.split(",")
    connections = []
    for direction, port, width in ports:
        if port in ("scan_en", "scan_in", "scan_out"):
            value = port
        elif port in clocks:
            value = "clock"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    wrapper = [
        "`timescale 1ns/1ps",
        "module scan_dut",
        "  import scan_setup_pkg::*;",
        "(",
        "  input  logic              clock,",
        "  input  logic              scan_en,",
        "  input  logic [CHAINS-1:0] scan_in,",
        "  output logic [CHAINS-1:0] scan_out",
        ");",
        f"  {arguments.level} u_level (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    (out / "scan_dut.sv").write_text("\n".join(wrapper))

    files = [out / "scan_setup_pkg.sv", out / "scan_cells.v", *netlists, out / "scan_dut.sv", Path(arguments.bench)]
    (out / "files.f").write_text("".join(f"{os.path.abspath(f)}\n" for f in files))
    print(f"{len(liberty)} cell models, {len(missing)} empty, files in {out / 'files.f'}")


if __name__ == "__main__":
    main()
