# =============================================================================
# b0_edits.py : B0 gate edits found in an A0 netlist
# =============================================================================

import argparse
import gzip
import glob
import os
import re
import sys

import numpy as np

WORDS = 16
PREFIX = "eco_b0_"
NET_PREFIX = PREFIX + "net_"

# The selects after the compare lie on the hit reports' path, so their new
# gates are of the fastest threshold.
FAST = "_ASAP7_75t_SL"

# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                block = pin.group(2)
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[name] = outputs
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);"
        for master, name, body in re.findall(pattern, text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip().lstrip("\\").strip()
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)
        self.inputs = set()
        for declaration in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            high, low, port = declaration
            port = port.lstrip("\\")
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add(f"{port}[{bit}]")
            else:
                self.inputs.add(port)

    def index(self, functions):
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def sequential(functions, master):
    return master not in functions or any(re.search(r"\bIQN?\b", f) for f in functions[master].values())


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------


class Simulation:
    """Random words through the combinational cells, registers and inputs free"""

    def __init__(self, netlist, functions, bias, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.random = np.random.default_rng(seed)
        self.values = {}
        self.state = {}
        self.code = {}
        for name, (master, pins) in netlist.cells.items():
            if sequential(functions, master):
                word = self.word(bias(name))
                self.state[name] = word
                for pin, net in pins.items():
                    if pin == "QN":
                        self.values[net] = ~word
                    elif pin == "Q":
                        self.values[net] = word
        for port in netlist.inputs:
            self.values.setdefault(port, self.word(0.5))

    def word(self, probability):
        bits = self.random.random((WORDS, 64)) < probability
        return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = np.zeros(WORDS, np.uint64)
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = ~np.zeros(WORDS, np.uint64)
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.word(0.5)
                continue
            name, out = driver
            master, pins = self.netlist.cells[name]
            inputs = [pins[pin] for pin in pins if pin not in self.functions[master]]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            key = (master, out)
            if key not in self.code:
                self.code[key] = compile(python_expression(self.functions[master][out]), master, "eval")
            arguments = {pin: self.values[pins[pin]] for pin in pins if pin not in self.functions[master]}
            self.values[current] = eval(self.code[key], {"pins": arguments})
        return self.values[net]


def same(a, b):
    return bool(np.array_equal(a, b))


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------


class Edits:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.added = 0
        self.names = set()

    def cell(self, label, master, pins):
        name = PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", label).strip("_")
        assert name not in self.names, name
        self.names.add(name)
        pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
        self.lines.append(f"eco_cell {name} {master} {{{pin_list}}}")
        self.added += 1
        return name

    # Nets are named apart from the cells that drive them, since a netlist
    # may not give a cell and a wire one name
    def net(self, label):
        return NET_PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", label).strip("_")

    def move(self, inst, pin, net):
        self.lines.append(f"eco_move {{{inst}}} {pin} {{{net}}}")

    def port(self, name):
        self.lines.append(f"eco_port {name}")

    def remove(self, inst):
        self.lines.append(f"eco_remove {{{inst}}}")


def roots(netlist, simulation, targets):
    """Nets whose signature is one of targets and whose driver is not a
    buffer or inverter of another such net"""
    family = {}
    for net in list(netlist.driver):
        name, _ = netlist.driver[net]
        master, _ = netlist.cells[name]
        if sequential(simulation.functions, master):
            continue
        value = simulation.value(net)
        for polarity, target in targets.items():
            if same(value, target):
                family[net] = polarity
    result = {}
    for net, polarity in family.items():
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if master.startswith(("INV", "BUF", "HB")) and pins.get("A") in family:
            continue
        result[net] = polarity
    return result


def flop(netlist, name):
    for suffix in ("$_DFF_P_", "$_SDFF_PP0_", "$_DFFE_PP_"):
        if name + suffix in netlist.cells:
            return name + suffix
    sys.exit(f"b0_edits: no register {name}")


def bank_edits(netlist, simulation, edits, ways, groups, fused_from):
    cells = netlist.cells
    edits.port("fused_hit_en")
    not_enable = edits.net("fused_hit_en_n")
    edits.cell("fused_hit_en_n", "INVx6_ASAP7_75t_L", {"A": "fused_hit_en", "Y": not_enable})

    units = sorted({m.group(1) for m in (re.match(r"(u_(?:even|odd)\.g_read\[\d+\]\.u_read)\.", n) for n in cells) if m})
    if len(units) != 4:
        sys.exit(f"b0_edits: expected 4 tag read ports, found {units}")
    for unit in units:
        label = unit.replace(".u_read", "")

        def state(register):
            return simulation.state[flop(netlist, f"{unit}.{register}")]

        def output(register):
            master, pins = cells[flop(netlist, f"{unit}.{register}")]
            return pins["QN"]

        def data(register):
            master, pins = cells[flop(netlist, f"{unit}.{register}")]
            return pins["D"]

        # Variant compare at the read registers (L2a)
        key = state("key_q[0]")
        for way in range(ways):
            differ = simulation.value(data(f"mismatch_q[{way * (groups + 1)}]"))
            if not same(differ, simulation.value(data(f"fields_q[{way * 12 + 11}]")) ^ key):
                sys.exit(f"b0_edits: {unit}: way {way}'s variant compare is not the line's variant against the key")
            mismatch = flop(netlist, f"{unit}.mismatch_q[{way * (groups + 1)}]")
            variant = f"fields_q[{way * 12 + 11}]"
            relaxed = edits.net(f"{label}_w{way}_variant_mismatch")
            edits.cell(f"{label}_w{way}_relax", "OA21x2_ASAP7_75t_L",
                       {"A1": data(variant), "A2": not_enable, "B": data(f"mismatch_q[{way * (groups + 1)}]"), "Y": relaxed})
            edits.move(mismatch, "D", relaxed)

        # Match and variant of each way (L2b)
        match = []
        for way in range(ways):
            value = state(f"live_q[{way}]")
            for group in range(groups + 1):
                value = value & ~state(f"mismatch_q[{way * (groups + 1) + group}]")
            match.append(value)
        variant = [state(f"fields_q[{way * 12 + 11}]") for way in range(ways)]
        not_variant = [output(f"fields_q[{way * 12 + 11}]") for way in range(ways)]

        found = [roots(netlist, simulation, {"+": match[way], "-": ~match[way]}) for way in range(ways)]
        for way in range(ways):
            if not found[way]:
                sys.exit(f"b0_edits: {unit} has no net of way {way}'s match")
        if ways != 3:
            sys.exit("b0_edits: the select edits are written for three ways")
        print(f"b0_edits: {unit}: match roots " + ", ".join(
            f"way {way} " + "".join(sorted(p for p in found[way].values())) for way in range(ways)))

        positive = {}

        def variant_net(way):
            if way not in positive:
                nets = sorted(net for net, value in simulation.values.items() if same(value, variant[way]))
                if nets:
                    positive[way] = nets[0]
                else:
                    positive[way] = edits.net(f"{label}_variant_{way}")
                    edits.cell(f"{label}_variant_{way}", "INVx1" + FAST, {"A": not_variant[way], "Y": positive[way]})
            return positive[way]

        def pick(way, polarity):
            nets = sorted(net for net, p in found[way].items() if p == polarity)
            return nets[0] if nets else None

        # A fused match in way 1 or 2, in the polarity asked for. Way 0 yields
        # to it when cracked, and so does way 1, since a fused match of way 1
        # is its own.
        shared_gates = {}

        def fused_above(polarity):
            if polarity in shared_gates:
                return shared_gates[polarity]
            net = edits.net(f"{label}_fused_above" if polarity == "+" else f"{label}_no_fused_above")

            # From the read registers, two gate levels after them, where the
            # matches of ways 1 and 2 come three or more levels late
            if fused_from == "registers":
                terms = []
                for way in (1, 2):
                    if f"full{way}" not in shared_gates:
                        full = edits.net(f"{label}_address_{way}")
                        pair = edits.net(f"{label}_live_fused_{way}")
                        pins = {f"{pin}": output(f"mismatch_q[{way * (groups + 1) + group}]")
                                for pin, group in zip("ABCDE", range(groups + 1))}
                        edits.cell(full[len(NET_PREFIX):], "AND5x2" + FAST, dict(pins, Y=full))
                        edits.cell(pair[len(NET_PREFIX):], "NOR2x1" + FAST,
                                   {"A": output(f"live_q[{way}]"), "B": not_variant[way], "Y": pair})
                        shared_gates[f"full{way}"] = (full, pair)
                    terms.extend(shared_gates[f"full{way}"])
                master = "AO22x2" + FAST if polarity == "+" else "AOI22x1" + FAST
                edits.cell(net[len(NET_PREFIX):], master,
                           {"A1": terms[0], "A2": terms[1], "B1": terms[2], "B2": terms[3], "Y": net})
                shared_gates[polarity] = net
                return net

            terms = []
            for way in (1, 2):
                low = pick(way, "-")
                if low is not None:
                    terms.append((low, not_variant[way]))
                else:
                    if f"pair{way}" not in shared_gates:
                        nand = edits.net(f"{label}_not_fused_{way}")
                        edits.cell(nand[len(NET_PREFIX):], "NAND2x1" + FAST, {"A": pick(way, "+"), "B": variant_net(way), "Y": nand})
                        shared_gates[f"pair{way}"] = nand
                    terms.append((shared_gates[f"pair{way}"],))
            terms.sort(key=len, reverse=True)
            if len(terms[0]) == 2 and len(terms[1]) == 2:
                master = "OA22x2" + FAST if polarity == "-" else "OAI22x1" + FAST
                pins = {"A1": terms[0][0], "A2": terms[0][1], "B1": terms[1][0], "B2": terms[1][1]}
            elif len(terms[0]) == 2:
                master = "OA21x2" + FAST if polarity == "-" else "OAI21x1" + FAST
                pins = {"A1": terms[0][0], "A2": terms[0][1], "B": terms[1][0]}
            else:
                master = "AND2x2" + FAST if polarity == "-" else "NAND2x1" + FAST
                pins = {"A": terms[0][0], "B": terms[1][0]}
            pins["Y"] = net
            edits.cell(net[len(NET_PREFIX):], master, pins)
            shared_gates[polarity] = net
            return net

        # New selects. An inverted root takes AO21 (the match stays off when
        # the way is cracked and a fused match lies above), a true root OA21.
        # Where a way has roots of both polarities, the inverted one gets the
        # gate and the true ones an inverter of it. Roots of one polarity
        # share the gate, whose input is the first of them, and the others'
        # drivers are swept.
        def replace(way):
            low = sorted(net for net, p in found[way].items() if p == "-")
            high = sorted(net for net, p in found[way].items() if p == "+")
            if low:
                new = edits.net(f"{label}_match_{way}_n")
                edits.cell(new[len(NET_PREFIX):], "AO21x2" + FAST,
                           {"A1": not_variant[way], "A2": fused_above("+"), "B": low[0], "Y": new})
                moves = [(low, new)]
                if high:
                    true = edits.net(f"{label}_match_{way}")
                    edits.cell(true[len(NET_PREFIX):], "INVx2" + FAST, {"A": new, "Y": true})
                    moves.append((high, true))
            else:
                new = edits.net(f"{label}_match_{way}")
                edits.cell(new[len(NET_PREFIX):], "OA21x2" + FAST,
                           {"A1": variant_net(way), "A2": fused_above("-"), "B": high[0], "Y": new})
                moves = [(high, new)]
            for nets, target in moves:
                for net in nets:
                    for inst, pin in list(netlist.loads.get(net, [])):
                        edits.move(inst, pin, target)
                for net in nets[1:]:
                    sweep(netlist, simulation.functions, edits, netlist.driver[net][0])
            if low and high:
                sweep(netlist, simulation.functions, edits, netlist.driver[high[0]][0])

        replace(0)
        replace(1)
    return units


def sweep(netlist, functions, edits, inst):
    """Removes a gate whose loads have all moved, and then its fan-in that
    drives nothing else"""
    dead = {inst}
    pending = [inst]
    while pending:
        name = pending.pop()
        edits.remove(name)
        master, pins = netlist.cells[name]
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] in dead:
                continue
            driver_master, _ = netlist.cells[driver[0]]
            if sequential(functions, driver_master):
                continue
            if all(load in dead for load, _ in netlist.loads.get(net, [])):
                dead.add(driver[0])
                pending.append(driver[0])


# -----------------------------------------------------------------------------
# Selects built from parts of a match, and the closing check
# -----------------------------------------------------------------------------


def apply_lines(netlist, lines):
    """Applies an edit list to a netlist of b0_top_edits.TopNetlist"""
    for line in lines:
        if line.startswith("eco_port "):
            netlist.inputs.add(line.split()[1])
        elif line.startswith("eco_cell "):
            name, master, body = re.match(r"eco_cell (\S+) (\S+) \{(.*)\}$", line).groups()
            netlist.add(name, master, dict(re.findall(r"(\w+) \{([^}]*)\}", body)))
        elif line.startswith("eco_move "):
            inst, pin, net = re.match(r"eco_move \{(.*)\} (\w+) \{(.*)\}$", line).groups()
            netlist.connect(inst, pin, net)
        elif line.startswith("eco_remove "):
            netlist.remove(re.match(r"eco_remove \{(.*)\}$", line).group(1))


def dead_cells(netlist, functions, start):
    """The start cell and its fan-in that drive no load once it is gone"""
    dead = {start}
    pending = [start]
    while pending:
        master, pins = netlist.cells[pending.pop()]
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] in dead or sequential(functions, netlist.cells[driver[0]][0]):
                continue
            if all(load in dead for load, _ in netlist.loads.get(net, [])):
                dead.add(driver[0])
                pending.append(driver[0])
    return dead


def select_edits(args, functions, edits, units, ways, groups, bias):
    """Synthesis may build a way's select from parts of the matches rather
    than from a match root, where the root edits do not reach it. Such
    selects are found by their A0 function in the edited netlist and built
    again from the new matches, until every hit report equals that of the
    B0 synthesis."""
    import b0_top_edits as top

    reference = top.TopNetlist(args.reference, {})
    reference.index(functions)
    original = top.TopNetlist(args.netlist, {})
    original.index(functions)
    start = top.Model(original, 1, bias)
    failures = 0
    for round_ in range(4):
        netlist = top.TopNetlist(args.netlist, {})
        netlist.index(functions)
        apply_lines(netlist, edits.lines)
        model = top.Model(netlist, 1, bias)
        stale = 0
        for unit in units:
            label = unit.replace(".u_read", "")
            label = re.sub(r"[^A-Za-z0-9]+", "_", label).strip("_")

            def state(register):
                return model.word(f"reg:{unit}.{register}")

            match = []
            fused = []
            for way in range(ways):
                value = state(f"live_q[{way}]")
                for group in range(groups + 1):
                    value = value & ~state(f"mismatch_q[{way * (groups + 1) + group}]")
                match.append(value)
                fused.append(value & state(f"fields_q[{way * 12 + 11}]"))
            above = fused[1] | fused[2]
            new0 = match[0] & (state(f"fields_q[11]") | ~above)
            new1 = match[1] & (state(f"fields_q[23]") | ~fused[2])
            old = {"1": ~match[0] & match[1], "2": ~match[0] & ~match[1]}
            new = {"1": ~new0 & new1, "2": ~new0 & ~new1}

            def net_of(value):
                for net in (f"{NET_PREFIX}{label}_match_0", f"{NET_PREFIX}{label}_match_0_n",
                            f"{NET_PREFIX}{label}_match_1", f"{NET_PREFIX}{label}_match_1_n"):
                    if net in model.values and same(model.values[net], value):
                        return net
                return None

            # Roots of each A0 select, found in A0's netlist, that the edits
            # left with A0's function or a mixture
            for way, function in old.items():
                family = {}
                for net, value in start.values.items():
                    if net not in original.driver:
                        continue
                    if same(value, function):
                        family[net] = "+"
                    elif same(value, ~function):
                        family[net] = "-"
                for net, polarity in sorted(family.items()):
                    name, _ = original.driver[net]
                    master, pins = original.cells[name]
                    if sequential(functions, master) or master.startswith(("INV", "BUF")) and pins.get("A") in family:
                        continue
                    if name not in netlist.cells or netlist.driver.get(net, (None,))[0] != name:
                        continue
                    wanted = new[way] if polarity == "+" else ~new[way]
                    if net in model.values and same(model.values[net], wanted):
                        continue
                    low0, high0 = net_of(~new0), net_of(new0)
                    low1, high1 = net_of(~new1), net_of(new1)
                    target = edits.net(f"{label}_select_{way}{'' if polarity == '+' else '_n'}_{round_}_{len(edits.names)}")
                    # select 1 is ~p0 & p1, select 2 is ~p0 & ~p1
                    second_low, second_high = (low1, high1) if way == "1" else (high1, low1)
                    if low0 and second_high:
                        gate = ("AND2x2" if polarity == "+" else "NAND2x1") + FAST
                        pins_new = {"A": low0, "B": second_high}
                    elif high0 and second_low:
                        gate = ("NOR2x1" if polarity == "+" else "OR2x2") + FAST
                        pins_new = {"A": high0, "B": second_low}
                    else:
                        sys.exit(f"b0_edits: {unit}: no new match nets to build select {way} from")
                    edits.cell(target[len(NET_PREFIX):], gate, dict(pins_new, Y=target))
                    for inst, pin in list(netlist.loads.get(net, [])):
                        edits.move(inst, pin, target)
                    for inst, pin in list(netlist.loads.get(net, [])):
                        netlist.connect(inst, pin, target)
                    for cell in sorted(dead_cells(netlist, functions, name)):
                        edits.remove(cell)
                    stale += 1
        print(f"b0_edits: select round {round_ + 1}: {stale} selects built again")
        if stale == 0:
            break

    # Closing check of every hit report against the B0 synthesis
    for seed in (1, 2, 3):
        for label, weight in (("biased", bias), ("even", lambda key: 0.5)):
            netlist = top.TopNetlist(args.netlist, {})
            netlist.index(functions)
            apply_lines(netlist, edits.lines)
            search = top.Search(netlist, reference, seed, weight)
            # The macros' bus pins and the read data behind them are named
            # apart in the two netlists, so they are left out
            def judged(key):
                if key.startswith("out:hit"):
                    return True
                if not key.startswith("reg:"):
                    return False
                owner = netlist.registers.get(key[4:].rsplit("/", 1)[0])
                return owner is not None and netlist.cells[owner][0] in functions

            wrong = sorted(key for key in search.wrong if judged(key))
            compared = sum(1 for key in search.target if judged(key))
            print(f"b0_edits: check, seed {seed}, {label}: {len(wrong)} of {compared} hit outputs and register "
                  f"inputs differ from the B0 synthesis " + " ".join(wrong[:4]))
            failures += len(wrong)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["uoc_bank"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", required=True, help="synthesis of the B0 RTL, for the closing check")
    parser.add_argument("--fused-from", choices=["matches", "registers"], default="matches",
                        help="build the fused match above way 0 from the match roots or from the read registers")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    netlist = Netlist(args.netlist)
    netlist.index(functions)

    def bias(name):
        if ".mismatch_q[" in name:
            return 0.15
        if ".live_q[" in name:
            return 0.85
        return 0.5

    simulation = Simulation(netlist, functions, bias)
    edits = Edits(netlist)
    units = bank_edits(netlist, simulation, edits, ways=3, groups=4, fused_from=args.fused_from)
    failures = select_edits(args, functions, edits, units, 3, 4, bias)
    if failures:
        sys.exit(f"b0_edits: {args.level}: the edited netlist differs from the B0 synthesis at {failures} ends")

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/b0_edits.py from {os.path.basename(args.netlist)}: {edits.added} cells\n")
        out.write("\n".join(edits.lines) + "\n")
    print(f"b0_edits: {args.level}: {edits.added} cells added, {sum(l.startswith('eco_move') for l in edits.lines)} pins moved, "
          f"{sum(l.startswith('eco_remove') for l in edits.lines)} cells removed")


if __name__ == "__main__":
    main()
