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

    # Hits of each thread's head, fused first
    index = signature_index(main.model.values)
    primed = {}
    gates = {}
    for thread in range(THREADS):
        queue = f"g_thread[{thread}].u_hit_queue"
        hits = [state(f"{queue}.control[{4 + bank}]") for bank in range(BANKS)]
        fused = [state(f"{queue}.payload[{67 + 14 * bank}]") for bank in range(BANKS)]
        hit_nets = [one_net(netlist, index, hit, f"thread {thread} hit") for hit in hits]
        fused_nets = [one_net(netlist, index, value, f"thread {thread} variant") for value in fused]
        pairs = []
        for half in range(2):
            net = editor.net(f"t{thread}_no_fused_{half}")
            low, high = 2 * half, 2 * half + 1
            editor.cell(net[len(NET_PREFIX):], "AOI22x1" + FAST, {"A1": hit_nets[low], "A2": fused_nets[low],
                                                            "B1": hit_nets[high], "B2": fused_nets[high], "Y": net})
            pairs.append(net)
        no_fused = editor.net(f"t{thread}_no_fused")
        editor.cell(no_fused[len(NET_PREFIX):], "AND2x2" + FAST, {"A": pairs[0], "B": pairs[1], "Y": no_fused})
        primed[thread] = {"no_fused": no_fused, "hits": hit_nets, "fused": fused_nets, "nets": {}}

        # Load pins of the hits, past their buffers and inverters
        for bank in range(BANKS):
            polarity_of = {}
            for net in index.get(hits[bank].tobytes(), []):
                polarity_of[net] = "+"
            for net in index.get((~hits[bank]).tobytes(), []):
                polarity_of[net] = "-"
            for net, polarity in polarity_of.items():
                for inst, pin in netlist.loads.get(net, []):
                    master, inst_pins = netlist.cells[inst]
                    if inst.startswith(PREFIX) or not main.model.combinational(master):
                        continue
                    outputs = [inst_pins[out] for out in functions[master] if out in inst_pins]
                    if master.startswith(("INV", "BUF", "HB")) and outputs and outputs[0] in polarity_of:
                        continue
                    gates.setdefault(inst, []).append((thread, bank, polarity, pin, net))

    # Shadows of the primed hits stand in for them during the search, so
    # that only the gates chosen add cells
    shadows = {}
    for thread in range(THREADS):
        for bank in range(BANKS):
            for polarity in "+-":
                net = f"{PREFIX}shadow_t{thread}_b{bank}{polarity}"
                master = "OA21x2" + FAST if polarity == "+" else "OAI21x1" + FAST
                netlist.add(net + "_cell", master, {"A1": primed[thread]["fused"][bank], "A2": primed[thread]["no_fused"],
                                                    "B": primed[thread]["hits"][bank], "Y": net})
                shadows[(thread, bank, polarity)] = net
                for search in (main, control):
                    search.accept(*search.trial([net + "_cell"]))

    # Whole gates are tried first, then single pins, for gates whose hit
    # pins serve both selects
    pins_of = {(inst, entry[3]): entry for inst, entries in gates.items() for entry in entries}
    primed_pins = set()

    def set_pins(units, on):
        for inst, pin in units:
            thread, bank, polarity, _, net = pins_of[(inst, pin)]
            netlist.connect(inst, pin, shadows[(thread, bank, polarity)] if on else net)
            if on:
                primed_pins.add((inst, pin))
            else:
                primed_pins.discard((inst, pin))

    print(f"b0_top_edits: {len(gates)} gates load the hits")
    gate_units = [[(inst, entry[3]) for entry in gates[inst]] for inst in sorted(gates)]
    pin_units = [[unit] for unit in sorted(pins_of)]
    for label, units in (("gates", gate_units), ("pins", pin_units)):
        for round_number in range(6):
            changed = False
            for unit in units:
                on = not all(item in primed_pins for item in unit)
                before = {item: item in primed_pins for item in unit}
                set_pins(unit, on)
                cells = sorted({inst for inst, _ in unit})
                wrong, overlay = main.trial(cells, unit)
                if sum(wrong.values()) < main.total():
                    main.accept(wrong, overlay)
                    control.accept(*control.trial(cells, unit))
                    changed = True
                else:
                    for item, state_before in before.items():
                        set_pins([item], state_before)
            print(f"b0_top_edits: {label} round {round_number + 1}: {len(primed_pins)} pins take the fused-first hits, "
                  f"{main.total()} end bits differ")
            if not changed:
                break
    # A gate whose output serves both selects gets a twin on the
    # fused-first hits, and the loads that want it move to the twin. Gates
    # after twinned ones are tried in turn, to three levels.
    twins = {}
    hit_pins = {}
    for inst, entries in gates.items():
        for thread, bank, polarity, pin, net in entries:
            hit_pins[(inst, pin)] = shadows[(thread, bank, polarity)]
    level = sorted(gates)
    for depth in range(3):
        following = []
        for inst in level:
            if inst in twins or inst.startswith(PREFIX):
                continue
            master, pins = netlist.cells[inst]
            outputs = [pin for pin in pins if pin in functions[master]]
            if len(outputs) != 1 or not main.model.combinational(master):
                continue
            output = pins[outputs[0]]
            loads = []
            for load, pin in netlist.loads.get(output, []):
                load_master, load_pins = netlist.cells[load]
                if load_master.startswith(("BUF", "HB")) and main.model.combinational(load_master):
                    loads.extend(netlist.loads.get(load_pins["Y"], []))
                else:
                    loads.append((load, pin))
            twin = f"{PREFIX}twin_{len(twins)}"
            twin_pins = dict(pins)
            changed_inputs = 0
            # A gate on the fused-first hits gets a twin on the raw ones
            for pin, net in pins.items():
                if (inst, pin) in primed_pins:
                    twin_pins[pin] = pins_of[(inst, pin)][4]
                    changed_inputs += 1
                elif (inst, pin) in hit_pins:
                    twin_pins[pin] = hit_pins[(inst, pin)]
                    changed_inputs += 1
                else:
                    driver = netlist.driver.get(net)
                    if driver and driver[0] in twins:
                        twin_pins[pin] = twins[driver[0]][0]
                        changed_inputs += 1
            loads = [(load, pin) for load, pin in loads if not load.startswith(PREFIX)]
            if not changed_inputs or not loads:
                continue
            twin_pins[outputs[0]] = twin
            netlist.add(twin + "_cell", master, twin_pins)
            for search in (main, control):
                search.accept(*search.trial([twin + "_cell"]))
            moved = []
            for load, pin in loads:
                old_net = netlist.cells[load][1][pin]
                netlist.connect(load, pin, twin)
                try:
                    wrong, overlay = main.trial([load], [(load, pin)])
                except RuntimeError:
                    wrong = None
                if wrong is not None and sum(wrong.values()) < main.total():
                    main.accept(wrong, overlay)
                    control.accept(*control.trial([load], [(load, pin)]))
                    moved.append((load, pin, old_net))
                else:
                    netlist.connect(load, pin, old_net)
            if moved:
                twins[inst] = (twin, moved, twin_pins)
                following.extend(load for load, _ in netlist.loads.get(output, []))
                following.extend(load for load, _, _ in moved)
            else:
                netlist.remove(twin + "_cell")
        level = sorted(set(following))
    print(f"b0_top_edits: {len(twins)} gates twinned, {main.total()} end bits differ")
    chosen_gates = sorted({inst for inst, _ in primed_pins})

    # The shadows give way to real cells, in the polarities asked for
    chosen = sorted(primed_pins)
    set_pins(chosen, False)
    twin_cells = []
    for inst, (twin, moved, _) in reversed(list(twins.items())):
        for load, pin, old_net in reversed(moved):
            netlist.connect(load, pin, old_net)
            twin_cells.append(load)
    for inst, (twin, moved, _) in twins.items():
        netlist.remove(twin + "_cell")
    twin_cells = [cell for cell in twin_cells if cell in netlist.cells]
    for net in shadows.values():
        netlist.remove(net + "_cell")
    for search in (main, control):
        search.accept(*search.trial(sorted(set(chosen_gates) | set(twin_cells))))

    def primed_net(thread, bank, polarity):
        nets = primed[thread]["nets"]
        if (bank, polarity) not in nets:
            net = editor.net(f"t{thread}_b{bank}_hit_first" + ("" if polarity == "+" else "_n"))
            master = "OA21x2" + FAST if polarity == "+" else "OAI21x1" + FAST
            editor.cell(net[len(NET_PREFIX):], master, {"A1": primed[thread]["fused"][bank], "A2": primed[thread]["no_fused"],
                                                   "B": primed[thread]["hits"][bank], "Y": net})
            nets[(bank, polarity)] = net
        return nets[(bank, polarity)]

    for inst, pin in chosen:
        thread, bank, polarity, _, net = pins_of[(inst, pin)]
        editor.move(inst, pin, primed_net(thread, bank, polarity))
    twin_nets = {}
    shadow_primed = {net: key for key, net in shadows.items()}
    for inst, (twin, moved, twin_pins) in twins.items():
        twin_nets[twin] = editor.net(f"twin_{inst}")
    for inst, (twin, moved, twin_pins) in twins.items():
        pins = {}
        for pin, net in twin_pins.items():
            if net in shadow_primed:
                pins[pin] = primed_net(*shadow_primed[net])
            else:
                pins[pin] = twin_nets.get(net, net)
        master = netlist.cells[inst][0]
        editor.cell(f"twin_{inst}", master, pins)
    for inst, (twin, moved, twin_pins) in twins.items():
        for load, pin, old_net in moved:
            editor.move(load, pin, twin_nets[twin])
    print(f"b0_top_edits: first line fused-first, {main.total()} end bits differ, at {len(main.wrong)} ends")

    # Crossing only between lines of one variant. The first line is fused
    # exactly when a hit of the head is, so its variant is the complement of
    # no_fused.
    index = signature_index(main.model.values)
    for thread in range(THREADS):
        queue = f"g_thread[{thread}].u_hit_queue"
        probe = [state(f"{queue}.control[{bank}]") for bank in range(BANKS)]
        probe_variant = [state(f"{queue}.payload[{11 + 14 * bank}]") for bank in range(BANKS)]
        second = np.zeros(WORDS, np.uint64)
        below = np.zeros(WORDS, np.uint64)
        for bank in range(BANKS):
            second |= probe[bank] & ~below & probe_variant[bank]
            below |= probe[bank]
        same = editor.net(f"t{thread}_same_variant")
        found = nets_of(netlist, index, second)
        if found:
            editor.cell(same[len(NET_PREFIX):], "XOR2x1_ASAP7_75t_R", {"A": primed[thread]["no_fused"], "B": found[0], "Y": same})
        else:
            second_low = one_net(netlist, index, ~second, f"thread {thread} second variant")
            editor.cell(same[len(NET_PREFIX):], "XNOR2x1_ASAP7_75t_R", {"A": primed[thread]["no_fused"], "B": second_low, "Y": same})
        primed[thread]["same"] = same

    # Each net in the fan-in of the ends still wrong is tried, gated by the
    # variant check, and the best is kept until none is left
    def gate_trial(net, polarity, thread):
        loads = list(netlist.loads.get(net, []))
        gated = f"{PREFIX}trial_gated"
        if polarity == "+":
            netlist.add("trial_gate", "AND2x2_ASAP7_75t_R", {"A": net, "B": primed[thread]["same"], "Y": gated})
            added = ["trial_gate"]
        else:
            netlist.add("trial_inverse", "INVx1_ASAP7_75t_R", {"A": primed[thread]["same"], "Y": f"{PREFIX}trial_differ"})
            netlist.add("trial_gate", "OR2x2_ASAP7_75t_R", {"A": net, "B": f"{PREFIX}trial_differ", "Y": gated})
            added = ["trial_inverse", "trial_gate"]
        for inst, pin in loads:
            netlist.connect(inst, pin, gated)
        try:
            wrong, _ = main.trial(added + [inst for inst, _ in loads], loads)
            total = sum(wrong.values())
        except RuntimeError:
            total = None
        for inst, pin in loads:
            netlist.connect(inst, pin, net)
        for name in added:
            netlist.remove(name)
        return total

    for number in range(4):
        if not main.wrong:
            break
        worst = max(main.wrong, key=main.wrong.get)
        best = None
        for net in cone(netlist, main.model.end_net(worst), 10):
            if net not in netlist.driver or net.startswith(PREFIX):
                continue
            driver_master = netlist.cells[netlist.driver[net][0]][0]
            if not main.model.combinational(driver_master):
                continue
            for thread in range(THREADS):
                for polarity in "+-":
                    total = gate_trial(net, polarity, thread)
                    if total is not None and (best is None or total < best[0]):
                        best = (total, net, polarity, thread)
        if best is None or best[0] >= main.total():
            break
        total, net, polarity, thread = best
        loads = list(netlist.loads.get(net, []))
        gated = editor.net(f"t{thread}_cross_{number}")
        if polarity == "+":
            editor.cell(gated[len(NET_PREFIX):], "AND2x2_ASAP7_75t_R", {"A": net, "B": primed[thread]["same"], "Y": gated})
        else:
            differ = editor.net(f"t{thread}_variant_differs")
            if differ not in netlist.driver:
                editor.cell(differ[len(NET_PREFIX):], "INVx1_ASAP7_75t_R", {"A": primed[thread]["same"], "Y": differ})
            editor.cell(gated[len(NET_PREFIX):], "OR2x2_ASAP7_75t_R", {"A": net, "B": differ, "Y": gated})
        for inst, pin in loads:
            editor.move(inst, pin, gated)
        print(f"b0_top_edits: thread {thread} crossing gated on {net} ({polarity}, {len(loads)} loads), "
              f"{main.total()} end bits differ")
    return editor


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
    failed = check(netlist, reference, seeds=[2, 3])

    kinds = {}
    for name, master in editor.cells:
        kind = re.sub(r"x\d+f?_ASAP7.*|xp\d+_ASAP7.*", "", master)
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = editor.edits.lines
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/b0_top_edits.py from {os.path.basename(args.netlist)}: {editor.edits.added} cells\n")
        out.write("\n".join(lines) + "\n")
    print(f"b0_top_edits: siskin_uoc: {editor.edits.added} cells added ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + f"), "
          f"{sum(line.startswith('eco_move') for line in lines)} pins moved")
    if failed:
        sys.exit(f"b0_top_edits: {failed} ends differ from B0 or are missing")


if __name__ == "__main__":
    main()
