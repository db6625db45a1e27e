# =============================================================================
# b0_top_edits.py : B0 gate edits of the top found in its A0 netlist
# =============================================================================

import argparse
import os
import re
import sys
import zlib

import numpy as np

from b0_edits import NET_PREFIX, PREFIX, WORDS, Edits, Netlist, liberty_functions, python_expression, sequential

FAST = "_ASAP7_75t_SL"
THREADS = 2
BANKS = 4

# -----------------------------------------------------------------------------
# Netlist with the partitions as boxes
# -----------------------------------------------------------------------------


def box_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        pins = directions.setdefault(cell, {})
        for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)', text):
            pins[match.group(1).split("[")[0]] = match.group(2)
    return directions


def base_name(register):
    return register.split("$")[0]


class TopNetlist(Netlist):
    def __init__(self, path, boxes):
        text = open(path).read()
        self.boxes = boxes
        self.cells = {}
        self.driver = {}
        self.loads = {}

        # Synthesis leaves names with a dollar sign unescaped
        pattern = r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);"
        for master, name, body in re.findall(pattern, text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip().lstrip("\\").strip()
                if net:
                    pins[pin] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.inputs = set()
        for high, low, port in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            port = port.lstrip("\\")
            if high:
                self.inputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.inputs.add(port)
        widths = {}
        for high, low, name in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s*(\\\S+|\w+)\s*;", text, re.M):
            widths[name.lstrip("\\")] = (int(high), int(low))
        self.outputs = set()
        for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            port = port.lstrip("\\")
            if high:
                self.outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.outputs.add(port)

        # Bus pins of the boxes, one entry a bit
        for name, (master, pins) in self.cells.items():
            if master not in boxes:
                continue
            bits = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    parts = [part.strip().lstrip("\\").strip() for part in net.strip("{}").split(",")]
                elif net in widths:
                    high, low = widths[net]
                    parts = [f"{net}[{bit}]" for bit in range(high, low - 1, -1)]
                else:
                    parts = [net]
                if len(parts) == 1 and not net.startswith("{") and net not in widths:
                    bits[pin] = net
                    continue
                for index, part in enumerate(parts):
                    if part:
                        bits[f"{pin}[{len(parts) - 1 - index}]"] = part
            self.cells[name] = (master, bits)

    def index(self, functions):
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name in self.cells:
            self.link(name)

    def output_pin(self, master, pin):
        if master in self.boxes:
            return self.boxes[master].get(pin.split("[")[0]) == "output"
        return pin in self.functions.get(master, {})

    def link(self, name):
        master, pins = self.cells[name]
        if master not in self.boxes and sequential(self.functions, master):
            self.registers[base_name(name)] = name
        for pin, net in pins.items():
            if self.output_pin(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def add(self, name, master, pins):
        self.cells[name] = (master, dict(pins))
        self.link(name)

    def remove(self, name):
        master, pins = self.cells.pop(name)
        for pin, net in pins.items():
            if self.output_pin(master, pin):
                self.driver.pop(net, None)
            else:
                self.loads[net].remove((name, pin))

    def connect(self, inst, pin, net):
        master, pins = self.cells[inst]
        if pin in pins:
            self.loads[pins[pin]].remove((inst, pin))
        pins[pin] = net
        self.loads.setdefault(net, []).append((inst, pin))


# -----------------------------------------------------------------------------
# Signatures keyed by name
# -----------------------------------------------------------------------------

ONES = ~np.zeros(WORDS, np.uint64)
ZERO = np.zeros(WORDS, np.uint64)
CONSTANTS = {"1'b0": ZERO, "1'h0": ZERO, "1'b1": ONES, "1'h1": ONES}

# The scan chains are stitched in the layout only, so their pins are left
# out of the ends
SCAN_PINS = ("CLK", "SE", "SI")


def keyed_word(key, seed, probability=0.5):
    random = np.random.default_rng([zlib.crc32(key.encode()), seed])
    bits = random.random((WORDS, 64)) < probability
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


def popcount(word):
    return int(np.unpackbits(word.view(np.uint8)).sum())


class Model:
    """Registers, box outputs and inputs draw words by their names, so that
    two netlists of one design see the same patterns. Ends are register
    data pins, box inputs and outputs, each keyed by name."""

    def __init__(self, netlist, seed, bias=lambda key: 0.5):
        self.netlist = netlist
        self.functions = netlist.functions
        self.seed = seed
        self.bias = bias
        self.code = {}
        self.values = dict(CONSTANTS)
        for name in netlist.cells:
            self.source(name)
        for port in netlist.inputs:
            self.values[port] = self.word(f"in:{port}")
        self.values.update(self.propagate(self.combinational_cells()))

    def source(self, name):
        netlist = self.netlist
        master, pins = netlist.cells[name]
        if master in netlist.boxes:
            for pin, net in pins.items():
                if netlist.driver.get(net) == (name, pin):
                    self.values[net] = self.word(f"box:{name}/{pin}")
        elif sequential(self.functions, master):
            state = self.word(f"reg:{base_name(name)}")
            for pin, net in pins.items():
                if pin == "QN":
                    self.values[net] = ~state
                elif pin == "Q":
                    self.values[net] = state

    def word(self, key):
        return keyed_word(key, self.seed, self.bias(key))

    def combinational(self, master):
        return master not in self.netlist.boxes and not sequential(self.functions, master)

    def combinational_cells(self):
        return [name for name, (master, _) in self.netlist.cells.items() if self.combinational(master)]

    def evaluate(self, name, value):
        master, pins = self.netlist.cells[name]
        arguments = {pin: value(net) for pin, net in pins.items() if pin not in self.functions[master]}
        results = {}
        for out, function in self.functions[master].items():
            if out not in pins:
                continue
            key = (master, out)
            if key not in self.code:
                self.code[key] = compile(python_expression(function), master, "eval")
            result = eval(self.code[key], {"pins": arguments})
            if not isinstance(result, np.ndarray):
                result = ONES if result else ZERO
            results[pins[out]] = result
        return results

    def propagate(self, cells):
        """New values of the nets after the given cells, through their
        fan-out cone"""
        netlist = self.netlist
        dirty = set()
        stack = [name for name in cells if self.combinational(netlist.cells[name][0])]
        while stack:
            name = stack.pop()
            if name in dirty:
                continue
            dirty.add(name)
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if pin in self.functions[master]:
                    for load, _ in netlist.loads.get(net, []):
                        if load not in dirty and self.combinational(netlist.cells[load][0]):
                            stack.append(load)
        # Kahn's order within the cone
        waiting = {}
        users = {}
        for name in dirty:
            master, pins = netlist.cells[name]
            count = 0
            for pin, net in pins.items():
                if pin in self.functions[master]:
                    continue
                driver = netlist.driver.get(net)
                if driver is not None and driver[0] in dirty:
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        overlay = {}

        def value(net):
            if net in overlay:
                return overlay[net]
            if net not in self.values:
                self.values[net] = self.word(f"net:{net}")
            return self.values[net]

        finished = 0
        while ready:
            name = ready.pop()
            finished += 1
            overlay.update(self.evaluate(name, value))
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if finished != len(dirty):
            raise RuntimeError(f"combinational loop through {len(dirty) - finished} cells")
        return overlay

    def end_keys(self, net):
        netlist = self.netlist
        keys = []
        for inst, pin in netlist.loads.get(net, []):
            master, _ = netlist.cells[inst]
            if master in netlist.boxes:
                if not pin.startswith("scan_"):
                    keys.append(f"box:{inst}/{pin}")
            elif sequential(self.functions, master) and pin not in SCAN_PINS:
                keys.append(f"reg:{base_name(inst)}/{pin}")
        if net in netlist.outputs and not net.startswith("scan_"):
            keys.append(f"out:{net}")
        return keys

    def end_net(self, key):
        kind, rest = key.split(":", 1)
        if kind == "out":
            return rest
        owner, pin = rest.rsplit("/", 1)
        if kind == "reg":
            owner = self.netlist.registers[owner]
        return self.netlist.cells[owner][1][pin]

    def ends(self, overlay=None):
        keys = set()
        for net in list(self.netlist.loads) + list(self.netlist.outputs):
            keys.update(self.end_keys(net))
        return {key: self.end_value(key, overlay) for key in keys}

    def end_value(self, key, overlay=None):
        net = self.end_net(key)
        if overlay and net in overlay:
            return overlay[net]
        if net not in self.values:
            self.values[net] = self.word(f"net:{net}")
        return self.values[net]


def differences(ends, reference):
    result = {}
    for key, value in ends.items():
        if key in reference:
            count = popcount(value ^ reference[key])
            if count:
                result[key] = count
    return result


class Search:
    """Ends of the netlist under edit against those of B0, for one set of
    patterns, kept up to date edit by edit"""

    def __init__(self, netlist, reference, seed, bias=lambda key: 0.5):
        self.model = Model(netlist, seed, bias)
        self.target = Model(reference, seed, bias).ends()
        self.wrong = differences(self.model.ends(), self.target)

    def total(self):
        return sum(self.wrong.values())

    def trial(self, cells, pins=()):
        """Ends that differ once the given cells and pins have changed"""
        overlay = self.model.propagate(cells)
        keys = set()
        for net in overlay:
            keys.update(self.model.end_keys(net))
        netlist = self.model.netlist
        for inst, pin in pins:
            master, inst_pins = netlist.cells[inst]
            if not self.model.combinational(master):
                keys.update(key for key in self.model.end_keys(inst_pins[pin]) if key.rsplit("/", 1)[-1] == pin)
        wrong = dict(self.wrong)
        for key in keys:
            wrong.pop(key, None)
            if key in self.target:
                count = popcount(self.model.end_value(key, overlay) ^ self.target[key])
                if count:
                    wrong[key] = count
        return wrong, overlay

    def accept(self, wrong, overlay):
        self.wrong = wrong
        self.model.values.update(overlay)


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------


class Editor:
    """Edits applied both to the netlist in memory and to the list that the
    layout script reads"""

    def __init__(self, netlist, searches):
        self.netlist = netlist
        self.searches = searches
        self.edits = Edits(netlist)
        self.cells = []

    def net(self, label):
        return self.edits.net(label)

    def cell(self, label, master, pins, name=None):
        if name is None:
            name = self.edits.cell(label, master, pins)
        else:
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            self.edits.lines.append(f"eco_cell {{{name}}} {master} {{{pin_list}}}")
            self.edits.added += 1
        self.netlist.add(name, master, pins)
        self.cells.append((name, master))
        for search in self.searches:
            search.model.source(name)
        self.settle([name], [])
        return name

    def move(self, inst, pin, net):
        self.netlist.connect(inst, pin, net)
        self.edits.move(inst, pin, net)
        self.settle([inst], [(inst, pin)])

    def settle(self, cells, pins):
        for search in self.searches:
            search.accept(*search.trial(cells, pins))


def register(netlist, base):
    if base not in netlist.registers:
        sys.exit(f"b0_top_edits: no register {base}")
    return netlist.registers[base]


def signature_index(values):
    index = {}
    for net, value in values.items():
        if isinstance(value, np.ndarray) and not net.startswith("1'"):
            index.setdefault(value.tobytes(), []).append(net)
    return index


def nets_of(netlist, index, value):
    nets = [net for net in index.get(value.tobytes(), []) if net in netlist.driver or net in netlist.inputs]
    return sorted(nets, key=lambda net: (net.startswith(PREFIX), net))


def one_net(netlist, index, value, what):
    nets = nets_of(netlist, index, value)
    if not nets:
        sys.exit(f"b0_top_edits: no net of {what}")
    return nets[0]


def cone(netlist, net, depth):
    """Nets in the fan-in of a net, nearest first, to a depth in gates"""
    functions = netlist.functions
    seen = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            master, pins = netlist.cells[driver[0]]
            if master in netlist.boxes or sequential(functions, master):
                continue
            for pin, other in pins.items():
                if pin not in functions[master] and other not in seen:
                    seen.append(other)
                    following.append(other)
        frontier = following
    return seen


# -----------------------------------------------------------------------------
# The top's edits
# -----------------------------------------------------------------------------


def control_bias(key):
    """Half the patterns address CTRL, so that the read-back is seen"""
    match = re.match(r"reg:u_reg_port\.access_addr\[(\d)\]", key)
    if match:
        return 0.9 if match.group(1) == "0" else 0.1
    return 0.5


def top_edits(netlist, reference, seed):
    functions = netlist.functions
    main = Search(netlist, reference, seed)
    control = Search(netlist, reference, seed, control_bias)
    editor = Editor(netlist, [main, control])
    print(f"b0_top_edits: A0 against B0: {main.total()} end bits differ, at {len(main.wrong)} ends")

    def state(base):
        master, pins = netlist.cells[register(netlist, base)]
        values = main.model.values
        return ~values[pins["QN"]] if "QN" in pins else values[pins["Q"]]

    # Register bit, beside fill_disable on its clock leaf and scan chain
    index = signature_index(main.model.values)
    old = register(netlist, "u_regs.fill_disable")
    old_master, old_pins = netlist.cells[old]
    gate, _ = netlist.driver[old_pins["D"]]
    gate_master, gate_pins = netlist.cells[gate]
    if not gate_master.startswith("AO33"):
        sys.exit(f"b0_top_edits: fill_disable is fed by {gate_master}, not AO33")
    values = main.model.values
    hold = "A" if np.array_equal(values[gate_pins["A3"]], state("u_regs.fill_disable")) else "B"
    load = "B" if hold == "A" else "A"
    if not np.array_equal(values[gate_pins[f"{load}3"]], state("u_reg_port.access_data[0]")):
        sys.exit("b0_top_edits: fill_disable's AO33 does not load access_data[0]")
    enable = editor.net("fused_hit_en")
    not_enable = editor.net("fused_hit_en_n")
    data_1 = state("u_reg_port.access_data[1]")
    found = nets_of(netlist, index, data_1)
    if found:
        data_1_net = found[0]
    else:
        data_1_net = editor.net("access_data_1")
        editor.cell("access_data_1", "INVx1_ASAP7_75t_R", {"A": one_net(netlist, index, ~data_1, "access_data[1]"), "Y": data_1_net})
    next_state = editor.net("fused_hit_en_next")
    pins = {f"{hold}1": gate_pins[f"{hold}1"], f"{hold}2": gate_pins[f"{hold}2"], f"{hold}3": enable,
            f"{load}1": gate_pins[f"{load}1"], f"{load}2": gate_pins[f"{load}2"], f"{load}3": data_1_net}
    scan_loads = [(inst, pin) for inst, pin in netlist.loads.get(old_pins["QN"], [])
                  if pin == "SI" and sequential(functions, netlist.cells[inst][0])]
    if len(scan_loads) != 1:
        sys.exit(f"b0_top_edits: fill_disable's QN feeds {len(scan_loads)} scan inputs")
    flop_name = register(reference, "u_regs.fused_hit_en")
    editor.cell(None, old_master, {"CLK": old_pins["CLK"], "D": next_state, "SE": old_pins["SE"],
                                   "SI": old_pins["QN"], "QN": not_enable}, name=flop_name)
    editor.cell("fused_hit_en", "INVx4_ASAP7_75t_R", {"A": not_enable, "Y": enable})

    # The banks' pins lie some 300 um from the register, past a buffer of
    # their own
    bank_enable = editor.net("fused_hit_en_banks")
    editor.cell("fused_hit_en_banks", "BUFx12f_ASAP7_75t_R", {"A": enable, "Y": bank_enable})
    editor.cell("fused_hit_en_next", gate_master, dict(sorted(pins.items()), Y=next_state))
    editor.move(*scan_loads[0], not_enable)
    for bank in sorted(name for name, (master, _) in netlist.cells.items() if master == "uoc_bank"):
        editor.move(bank, "fused_hit_en", bank_enable)
    print(f"b0_top_edits: {flop_name} beside {old}, scan input of {scan_loads[0][0]} moved to it; "
          f"{main.total()} end bits differ")

    # Read-back on read_data[1], at the first net of held_data[1]'s fan-in
    # that takes it with both sets of patterns
    held = register(netlist, "u_reg_port.held_data[1]")
    address = [state(f"u_reg_port.access_addr[{bit}]") for bit in range(6)]
    is_ctrl = address[0] & ~address[1] & ~address[2] & ~address[3] & ~address[4] & ~address[5]
    ctrl_net = one_net(netlist, index, is_ctrl, "access_addr == CTRL")
    read_net = editor.net("read_data_1")
    key = f"reg:{base_name(held)}/D"
    chosen = None
    for candidate in cone(netlist, netlist.cells[held][1]["D"], 8):
        if candidate not in netlist.driver:
            continue
        loads = list(netlist.loads.get(candidate, []))
        netlist.add("trial", "AO21x1_ASAP7_75t_R", {"A1": ctrl_net, "A2": enable, "B": candidate, "Y": read_net})
        for inst, pin in loads:
            netlist.connect(inst, pin, read_net)
        try:
            clean = all(key not in search.trial(["trial"] + [inst for inst, _ in loads], loads)[0] for search in (main, control))
        except RuntimeError:
            clean = False
        for inst, pin in loads:
            netlist.connect(inst, pin, candidate)
        netlist.remove("trial")
        if clean:
            chosen = (candidate, loads)
            break
    if chosen is None:
        sys.exit("b0_top_edits: no net of held_data[1]'s fan-in takes the read-back")
    editor.cell("read_data_1", "AO21x1_ASAP7_75t_R", {"A1": ctrl_net, "A2": enable, "B": chosen[0], "Y": read_net})
    for inst, pin in chosen[1]:
        editor.move(inst, pin, read_net)
    print(f"b0_top_edits: read-back on {chosen[0]} ({len(chosen[1])} loads), {main.total()} end bits differ")
    return editor


# -----------------------------------------------------------------------------
# The grant's first line
# -----------------------------------------------------------------------------

TREE = ("BUF", "HB", "INV", "CKINV")

# Seeds of the closing check, none of them the search's. The rare
# crossings of one thread fail in about one pattern of a thousand, which two
# seeds missed.
CHECK_SEEDS = [2, 3, 31, 37, 41, 53]

# Patterns of the search, apart from the check's seeds
SEARCH_PLANS = [(1, "even"), (1, "hits 0.8"), (5, "hits 0.2"), (7, "cross"), (11, "cross"),
                (13, "hits 0.8"), (17, "even"), (19, "hits 0.2"), (23, "hits 0.2"), (29, "cross"),
                (43, "upper banks"), (47, "upper banks")]

# The leaf classification reads the first plans only, to keep its rounds short
CLASSIFY_PLANS = 4

# Versions of a net besides A0's: R all hits raw, H the hits fused first and
# the window ends raw, F both fused first and gated, a digit for one thread
# and two letters for the threads apart
RAILS = ("R", "H0", "H1", "H", "F0", "F1", "F", "F0H1", "H0F1")


def search_bias(label):
    if label == "hits 0.8":
        return lambda key: 0.8 if ".u_hit_queue.control" in key else 0.5
    if label == "hits 0.2":
        return lambda key: 0.2 if ".u_hit_queue.control" in key else 0.5
    if label == "cross":
        return lambda key: 0.7 if (".u_hit_queue." in key or ".u_credit." in key) else 0.5
    if label == "upper banks":
        return upper_banks
    return lambda key: 0.5


def upper_banks(key):
    """Crossings whose lines lie in banks 2 and 3, where a first line of a
    lower bank is rare"""
    match = re.search(r"\.u_hit_queue\.control\[(\d+)\]", key)
    if match and int(match.group(1)) < 8:
        return 0.8 if int(match.group(1)) % 4 >= 2 else 0.15
    return 0.7 if (".u_hit_queue." in key or ".u_credit." in key) else 0.5


def any_of(values):
    result = ZERO.copy()
    for value in values:
        result = result | value
    return result


class FirstLine:
    """The head's hits reach the grant's first line through gates found by
    their function. Every such gate input takes the fused-first hit of its
    bank, except those that a search over several pattern sets keeps on the
    raw hit (claims, read addresses, second-line terms). Gates whose output
    serves both kinds get a copy, and the loads that want the other kind
    move to it. Ends of the crossing take the window end gated by the
    variant check."""

    def __init__(self, netlist, reference):
        self.netlist = netlist
        self.functions = netlist.functions
        self.original = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
        self.searches = [Search(netlist, reference, seed, search_bias(label)) for seed, label in SEARCH_PLANS]
        self.copies = {}
        self.count = 0
        self.driving = {name for name in netlist.cells if self.drives(name)}
        self.end_nets = {}
        for key in sorted(self.searches[0].target):
            if all(key in search.target for search in self.searches):
                try:
                    self.end_nets[key] = self.searches[0].model.end_net(key)
                except KeyError:
                    pass

    # Netlist and patterns

    def combinational(self, master):
        return master not in self.netlist.boxes and not sequential(self.functions, master)

    def out_net(self, inst):
        master, pins = self.netlist.cells[inst]
        return [pins[pin] for pin in self.functions[master] if pin in pins][0]

    def drives(self, inst):
        master, pins = self.netlist.cells[inst]
        return any(self.netlist.loads.get(pins[pin]) or pins[pin] in self.netlist.outputs
                   for pin in pins if pin in self.functions.get(master, {}))

    def total(self):
        return sum(search.total() for search in self.searches)

    def trial(self, cells, pins):
        results = []
        for search in self.searches:
            try:
                results.append(search.trial(cells, pins))
            except RuntimeError:
                return None
        return results

    def accept(self, results):
        for search, result in zip(self.searches, results):
            search.accept(*result)

    def monotone(self, results, pins):
        """No end bit that is right turns wrong"""
        for search, (_, overlay) in zip(self.searches, results):
            keys = set()
            for net in overlay:
                keys.update(search.model.end_keys(net))
            for inst, pin in pins:
                master, inst_pins = self.netlist.cells[inst]
                if not search.model.combinational(master):
                    keys.update(key for key in search.model.end_keys(inst_pins[pin]) if key.rsplit("/", 1)[-1] == pin)
            for key in keys:
                if key in search.target:
                    new = search.model.end_value(key, overlay) ^ search.target[key]
                    old = search.model.end_value(key) ^ search.target[key]
                    if (new & ~old).any():
                        return False
        return True

    def better(self, inst, pin, strict=True):
        """Keeps the pin's new net if the ends gain and none loses"""
        before = self.total()
        results = self.trial([inst], [(inst, pin)])
        if results is None or not self.monotone(results, [(inst, pin)]):
            return False
        after = sum(sum(wrong.values()) for wrong, _ in results)
        if after < before or (not strict and after == before):
            self.accept(results)
            return True
        return False

    def cell(self, label, master, pins, original=None):
        self.count += 1
        name = f"{PREFIX}{label}_{self.count}"
        net = f"{NET_PREFIX}{label}_{self.count}"
        pins = dict(pins)
        outputs = list(self.functions[master])
        for number, out in enumerate(outputs):
            pins[out] = net if number == 0 else f"{net}_{out}"
        self.netlist.add(name, master, pins)
        if original:
            self.copies[name] = original
        for search in self.searches:
            search.model.source(name)
        self.accept(self.trial([name], []))
        self.last = name
        return {out: pins[out] for out in outputs}

    def state(self, search, base):
        master, pins = self.netlist.cells[register(self.netlist, base)]
        values = search.model.values
        return ~values[pins["QN"]] if "QN" in pins else values[pins["Q"]]

    def inverted(self, base, net):
        """A register's QN, or an inverter of its true net"""
        pins = self.netlist.cells[register(self.netlist, base)][1]
        if "QN" in pins:
            return pins["QN"]
        return self.cell(f"{re.sub(r'[^A-Za-z0-9]+', '_', base).strip('_')}_n", "INVx2" + FAST, {"A": net})["Y"]

    def find(self, values, what):
        index = signature_index(self.searches[0].model.values)
        nets = [net for net in index.get(values[0].tobytes(), []) if net in self.netlist.driver]
        nets = [net for net in nets if all(np.array_equal(search.model.values.get(net), value)
                                           for search, value in zip(self.searches, values))]
        if not nets:
            sys.exit(f"b0_top_edits: no net of {what}")
        return sorted(nets, key=lambda net: (net.startswith(PREFIX), net))[0]

    # Sources

    def leaves(self, root, polarity):
        """Gate pins fed from a register through buffers and inverters"""
        found = []
        stack = [(root, polarity)]
        while stack:
            net, sign = stack.pop()
            for inst, pin in self.netlist.loads.get(net, []):
                master, pins = self.netlist.cells[inst]
                if master.startswith(TREE) and self.combinational(master):
                    flip = not master.startswith(("BUF", "HB"))
                    stack.append((self.out_net(inst), ("-" if sign == "+" else "+") if flip else sign))
                elif not inst.startswith(PREFIX):
                    found.append((inst, pin, sign, net))
        return found

    def sources(self):
        netlist = self.netlist
        self.source = {}
        self.thread_of = {}
        self.window_keys = set()
        self.gated = {}
        for thread in range(THREADS):
            queue = f"g_thread[{thread}].u_hit_queue"
            words = []
            for search in self.searches:
                hits = [self.state(search, f"{queue}.control[{4 + bank}]") for bank in range(BANKS)]
                probes = [self.state(search, f"{queue}.control[{bank}]") for bank in range(BANKS)]
                fused = [self.state(search, f"{queue}.payload[{67 + 14 * bank}]") for bank in range(BANKS)]
                probe_fused = [self.state(search, f"{queue}.payload[{11 + 14 * bank}]") for bank in range(BANKS)]
                lowest_probe = [probes[bank] & ~any_of(probes[:bank]) for bank in range(BANKS)]
                words.append({"hits": hits, "fused": fused,
                              "second": any_of(lowest_probe[bank] & probe_fused[bank] for bank in range(BANKS))})
            hit_nets = [self.find([word["hits"][bank] for word in words], f"thread {thread} hit") for bank in range(BANKS)]
            fused_nets = [self.find([word["fused"][bank] for word in words], f"thread {thread} variant") for bank in range(BANKS)]
            second = self.find([word["second"] for word in words], f"thread {thread} second variant")

            # Each hit fused first, two gates from the registers. A bank's
            # hit is first unless it is cracked and another bank's is fused,
            # so the other banks' terms are taken at the registers' QN.
            hit_n = [self.inverted(f"{queue}.control[{4 + bank}]", hit_nets[bank]) for bank in range(BANKS)]
            fused_n = [self.inverted(f"{queue}.payload[{67 + 14 * bank}]", fused_nets[bank]) for bank in range(BANKS)]
            others = []
            for bank in range(BANKS):
                pins = {}
                for letter, other in zip("ABC", [other for other in range(BANKS) if other != bank]):
                    pins[f"{letter}1"] = hit_n[other]
                    pins[f"{letter}2"] = fused_n[other]
                others.append(self.cell(f"t{thread}_b{bank}_others_cracked", "OA222x2" + FAST, pins)["Y"])
            no_fused = self.cell(f"t{thread}_no_fused", "OA21x2" + FAST,
                                 {"A1": hit_n[0], "A2": fused_n[0], "B": others[0]})["Y"]
            first = {}
            for bank in range(BANKS):
                for sign, master in (("+", "OA21x2"), ("-", "OAI21x1")):
                    first[(bank, sign)] = self.cell(f"t{thread}_b{bank}_hit_first" + ("" if sign == "+" else "_n"), master + FAST,
                                                    {"A1": fused_nets[bank], "A2": others[bank], "B": hit_nets[bank]})["Y"]

            # The first line is fused when any hit is, so the variants agree
            # when no_fused differs from the second line's variant
            same = self.cell(f"t{thread}_same_variant", "XOR2x1_ASAP7_75t_R", {"A": no_fused, "B": second})["Y"]

            for bank in range(BANKS):
                qn = netlist.cells[register(netlist, f"{queue}.control[{4 + bank}]")][1]["QN"]
                for inst, pin, sign, _ in self.leaves(qn, "-"):
                    self.source[(inst, pin)] = first[(bank, sign)]
                    self.thread_of[(inst, pin)] = thread
                pins = netlist.cells[register(netlist, f"{queue}.payload[{62 + 14 * bank}]")][1]
                root, sign = (pins["QN"], "-") if "QN" in pins else (pins["Q"], "+")
                for inst, pin, leaf_sign, net in self.leaves(root, sign):
                    if inst.startswith("g_thread[") or not self.combinational(netlist.cells[inst][0]):
                        continue
                    key = (thread, bank, leaf_sign)
                    if key not in self.gated:
                        master = "AND2x2_ASAP7_75t_R" if leaf_sign == "+" else "NAND2x1_ASAP7_75t_R"
                        self.gated[key] = self.cell(f"t{thread}_b{bank}_ends_window", master, {"A": net, "B": same})["Y"]
                    self.source[(inst, pin)] = self.gated[key]
                    self.thread_of[(inst, pin)] = thread
                    self.window_keys.add((inst, pin))
        self.raw = {}
        print(f"b0_top_edits: {len(self.source)} gate pins take the hits or window ends of the head")

    # Leaf classification

    def overlay(self, search, on):
        netlist = self.netlist
        old = {}
        for key in on:
            inst, pin = key
            old[key] = netlist.cells[inst][1][pin]
            netlist.connect(inst, pin, self.source[key])
        overlay = search.model.propagate(sorted({inst for inst, _ in on}))
        for (inst, pin), net in old.items():
            netlist.connect(inst, pin, net)
        return overlay

    def objective(self, on, either):
        """End bits wrong with the given pins on the new sources; with
        either, an end may also keep A0's value"""
        searches = self.searches[:CLASSIFY_PLANS]
        overlays = [self.overlay(search, on) for search in searches]
        total = 0
        for key, net in self.end_nets.items():
            new = raw = 0
            for search, overlay in zip(searches, overlays):
                value = search.model.values.get(net)
                raw += popcount(value ^ search.target[key])
                new += popcount(overlay.get(net, value) ^ search.target[key])
            total += min(raw, new) if either else new
        return total

    def classify(self):
        candidates = sorted(key for key in self.source if self.combinational(self.netlist.cells[key[0]][0]))
        on = {key for key in candidates if not key[0].startswith("g_thread[")}
        for either in (True, False):
            current = self.objective(on, either)
            for _ in range(4):
                improved = False
                for key in candidates:
                    on ^= {key}
                    value = self.objective(on, either)
                    if value < current:
                        current = value
                        improved = True
                    else:
                        on ^= {key}
                if not improved or current == 0:
                    break
            print(f"b0_top_edits: {len(on)} of {len(candidates)} gate pins on the new sources, "
                  f"{current} end bits differ{' where A0 is not kept' if either else ''}")
        self.on = on

        # The pins chosen move for good
        for key in sorted(on):
            inst, pin = key
            self.raw[key] = self.netlist.cells[inst][1][pin]
            self.netlist.connect(inst, pin, self.source[key])
        self.accept(self.trial(sorted({inst for inst, _ in on}), sorted(on)))
        print(f"b0_top_edits: first line on the fused-first hits, {self.total()} end bits differ")

    # Copies

    def through_buffers(self, net):
        loads = []
        for inst, pin in self.netlist.loads.get(net, []):
            master = self.netlist.cells[inst][0]
            if master.startswith(("BUF", "HB")) and self.combinational(master):
                loads.extend(self.through_buffers(self.out_net(inst)))
            else:
                loads.append((inst, pin))
        return loads

    def twins(self):
        """Gates on the leaves get a copy with the other choice on their
        leaf pins, for the loads that gain by it"""
        netlist = self.netlist
        leaf_gates = {}
        for key in self.source:
            if self.combinational(netlist.cells[key[0]][0]) and not key[0].startswith("g_thread["):
                leaf_gates.setdefault(key[0], []).append(key)
        made = 0
        for inst in sorted(leaf_gates):
            master, pins = netlist.cells[inst]
            flips = {pin: (self.raw[(inst, pin)] if (inst, pin) in self.on else self.source[(inst, pin)])
                     for _, pin in leaf_gates[inst]}
            inputs = {pin: flips.get(pin, net) for pin, net in pins.items() if pin not in self.functions[master]}
            outputs = self.cell(f"twin_{re.sub(r'[^A-Za-z0-9]+', '_', inst).strip('_')}", master, inputs, original=inst)
            twin = self.last
            twin_net = list(outputs.values())[0]
            moved = 0
            for load, pin in self.through_buffers(self.out_net(inst)):
                if load.startswith(PREFIX):
                    continue
                old = netlist.cells[load][1][pin]
                netlist.connect(load, pin, twin_net)
                if self.better(load, pin):
                    moved += 1
                else:
                    netlist.connect(load, pin, old)
            if moved:
                made += 1
            else:
                netlist.remove(twin)
                self.copies.pop(twin, None)
        print(f"b0_top_edits: {made} gates copied with the other choice, {self.total()} end bits differ")

    def rail(self, net, rail, memo):
        key = (net, rail)
        if key in memo:
            return memo[key]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            memo[key] = net
            return net
        inst, _ = driver
        master, pins = netlist.cells[inst]
        if inst in self.copies:
            memo[key] = self.rail(self.out_net(self.copies[inst]), rail, memo)
            return memo[key]
        if not self.combinational(master) or inst.startswith(PREFIX):
            memo[key] = net
            return net
        inputs = {}
        for pin, other in pins.items():
            if pin in self.functions[master]:
                continue
            leaf = (inst, pin)
            if leaf in self.source:
                raw = self.raw.get(leaf, other)
                thread = self.thread_of[leaf]
                kind = rail[2 * thread] if len(rail) == 4 else rail[0]
                if rail == "R" or (len(rail) == 2 and int(rail[1]) != thread):
                    inputs[pin] = raw
                elif kind == "F":
                    inputs[pin] = self.source[leaf]
                else:
                    inputs[pin] = raw if leaf in self.window_keys else self.source[leaf]
            else:
                inputs[pin] = self.rail(other, rail, memo)
        if all(inputs[pin] == pins[pin] for pin in inputs):
            memo[key] = net
            return net
        outputs = self.cell(f"{rail}_{re.sub(r'[^A-Za-z0-9]+', '_', inst).strip('_')}", master, inputs, original=inst)
        for out, new in outputs.items():
            if out in pins:
                memo[(pins[out], rail)] = new
        return memo[key]

    def same_value(self, first, second):
        return all(np.array_equal(search.model.values.get(first), search.model.values.get(second)) for search in self.searches)

    def rails(self):
        """Loads nearest the leaves first take a version of their net built
        from the raw or new sources, where the ends gain and none loses"""
        netlist = self.netlist
        nets = set()
        for search in self.searches:
            for key in search.wrong:
                nets.update(cone(netlist, search.model.end_net(key), 16))
        depth = {}
        frontier = [self.out_net(inst) for inst in sorted({key[0] for key in self.source}) if self.combinational(netlist.cells[inst][0])]
        for level in range(40):
            following = []
            for net in frontier:
                if net in depth:
                    continue
                depth[net] = level
                for load, _ in netlist.loads.get(net, []):
                    master, pins = netlist.cells[load]
                    if self.combinational(master):
                        following.extend(pins[pin] for pin in self.functions[master] if pin in pins)
            frontier = following
        candidates = sorted((net for net in nets if net in netlist.driver and self.combinational(netlist.cells[netlist.driver[net][0]][0])),
                            key=lambda net: (depth.get(net, 99), net))
        memo = {}
        moved = 0
        for _ in range(2):
            for net in candidates:
                if not self.total():
                    break
                for load, pin in list(netlist.loads.get(net, [])):
                    if load.startswith(PREFIX):
                        continue
                    for rail in RAILS:
                        other = self.rail(net, rail, memo)
                        if other == net or self.same_value(other, net):
                            continue
                        netlist.connect(load, pin, other)
                        if self.better(load, pin):
                            moved += 1
                            break
                        netlist.connect(load, pin, net)
        print(f"b0_top_edits: {moved} loads moved to raw or fused-first versions, {self.total()} end bits differ")

    # Clean-up

    def sweep(self):
        changed = True
        while changed:
            changed = False
            for name in [name for name in self.netlist.cells if name not in self.original]:
                if not sequential(self.functions, self.netlist.cells[name][0]) and not self.drives(name):
                    self.netlist.remove(name)
                    self.copies.pop(name, None)
                    changed = True

    def prune(self):
        """Moved pins go back to their A0 nets where no end loses"""
        netlist = self.netlist
        reverted = 0
        for name in sorted(self.original):
            if name not in netlist.cells:
                continue
            before = self.original[name][1]
            for pin, net in sorted(netlist.cells[name][1].items()):
                if pin in before and before[pin] != net:
                    netlist.connect(name, pin, before[pin])
                    if self.better(name, pin, strict=False):
                        reverted += 1
                    else:
                        netlist.connect(name, pin, net)
        self.sweep()
        print(f"b0_top_edits: {reverted} moved pins taken back, {self.total()} end bits differ")

    def fold(self):
        """A copy whose A0 gate drives nothing now takes that gate's place"""
        netlist = self.netlist
        folded = 0
        for name in sorted(self.copies):
            original = self.copies[name]
            if name not in netlist.cells or original not in netlist.cells or self.drives(original):
                continue
            master, pins = netlist.cells[name]
            original_pins = netlist.cells[original][1]
            if netlist.cells[original][0] != master:
                continue
            for pin, net in pins.items():
                if pin not in self.functions[master]:
                    netlist.connect(original, pin, net)
            for pin, net in pins.items():
                if pin in self.functions[master] and pin in original_pins:
                    for load, load_pin in list(netlist.loads.get(net, [])):
                        netlist.connect(load, load_pin, original_pins[pin])
            netlist.remove(name)
            del self.copies[name]
            folded += 1
        self.accept(self.trial(sorted(name for name in netlist.cells if self.combinational(netlist.cells[name][0])), []))
        print(f"b0_top_edits: {folded} copies folded into their A0 gates, {self.total()} end bits differ")

    def run(self):
        self.sources()
        self.classify()
        self.twins()
        self.rails()
        self.sweep()
        self.prune()
        self.fold()

    def lines(self):
        """Cells added, pins moved and A0 gates left driving nothing"""
        netlist = self.netlist
        lines = []
        for name, (master, pins) in netlist.cells.items():
            if name not in self.original:
                pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
                lines.append(f"eco_cell {{{name}}} {master} {{{pin_list}}}")
        for name, (master, pins) in netlist.cells.items():
            if name in self.original:
                before = self.original[name][1]
                for pin, net in pins.items():
                    if before.get(pin) != net:
                        lines.append(f"eco_move {{{name}}} {pin} {{{net}}}")
        removed = []
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in list(netlist.cells.items()):
                if name in self.driving and self.combinational(master) and not self.drives(name):
                    netlist.remove(name)
                    removed.append(name)
                    changed = True
        lines.extend(f"eco_remove {{{name}}}" for name in removed)
        return lines, removed


# -----------------------------------------------------------------------------
# Check against B0
# -----------------------------------------------------------------------------


def check(netlist, reference, seeds):
    """Every end of the edited netlist against the B0 netlist, at new seeds
    and several biases"""
    failed = 0
    biases = {
        "even": lambda key: 0.5,
        "hits 0.8": lambda key: 0.8 if ".u_hit_queue.control" in key else 0.5,
        "hits 0.2": lambda key: 0.2 if ".u_hit_queue.control" in key else 0.5,
        "CTRL": control_bias,
        "cross": search_bias("cross"),
        "upper banks": upper_banks,
    }
    for seed in seeds:
        for label, bias in biases.items():
            search = Search(netlist, reference, seed, bias)
            ends = search.model.ends()
            compared = len(set(ends) & set(search.target))
            print(f"b0_top_edits: check, seed {seed}, {label}: {compared} ends compared, {len(search.wrong)} differ, "
                  f"{len(set(ends) - set(search.target))} only in the edit, {len(set(search.target) - set(ends))} only in B0")
            for key in sorted(search.wrong)[:10]:
                print(f"    {key}: {search.wrong[key]} bits differ")
            failed += len(search.wrong) + len(set(search.target) - set(ends))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="B0 netlist of the top from synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--boxes", nargs="+", required=True, help="Liberty views of the partitions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    boxes = box_directions(args.boxes)
    netlist = TopNetlist(args.netlist, boxes)
    netlist.index(functions)
    reference = TopNetlist(args.reference, boxes)
    reference.index(functions)

    editor = top_edits(netlist, reference, seed=1)
    first_line = FirstLine(netlist, reference)
    first_line.run()
    grant_lines, removed = first_line.lines()
    failed = check(netlist, reference, seeds=CHECK_SEEDS)

    kinds = {}
    added = [(name, master) for name, master in editor.cells]
    added += [(line.split()[1].strip("{}"), line.split()[2]) for line in grant_lines if line.startswith("eco_cell")]
    for name, master in added:
        kind = re.sub(r"x\d+f?_ASAP7.*|xp\d+_ASAP7.*", "", master)
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = editor.edits.lines + grant_lines
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/b0_top_edits.py from {os.path.basename(args.netlist)}: {len(added)} cells\n")
        out.write("\n".join(lines) + "\n")
    print(f"b0_top_edits: siskin_uoc: {len(added)} cells added ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f"), "
          f"{sum(line.startswith('eco_move') for line in lines)} pins moved, {len(removed)} cells removed")
    if failed:
        sys.exit(f"b0_top_edits: {failed} ends differ from B0 or are missing")


if __name__ == "__main__":
    main()
