#!/usr/bin/env python3
# ============================================================================
# miss_causes.py      Why excited faults never reach a capture flop
# ============================================================================

import argparse
import collections
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coverage

FLOP_CELLS   = ("sg13g2_sdfrbp", "sg13g2_dfrbp")
BUFFER_CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
RANDOM_FIRST = 101
RANDOM_LAST  = 228
RARE         = 6
AGREEMENT    = 0.90

# ============================================================================
# Cell functions
# ============================================================================


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {"direction": {}, "function": {}, "state": None}
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin:
                    cells[cell]["direction"][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cells[cell]["function"][pin] = match.group(1)
                match = re.match(r'\s*(ff|latch|statetable)\s*\(', line)
                if match:
                    cells[cell]["state"] = match.group(1)
    if not cells:
        raise SystemExit("no cells in the liberty files")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise SystemExit(f"cell function not understood: {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise SystemExit(f"cell function not understood: {text}")
            return tree
        if token in ("0", "1"):
            return ("constant", int(token))
        return ("pin", token)

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def both():
        tree = exclusive()
        while peek() not in (None, "+", ")", "^"):
            if peek() == "*":
                take()
            tree = ("and", tree, exclusive())
        return tree

    def either():
        tree = both()
        while peek() == "+":
            take()
            tree = ("or", tree, both())
        return tree

    tree = either()
    if position[0] != len(tokens):
        raise SystemExit(f"cell function not understood: {text}")
    return tree


def function_pins(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


# Values are pairs of bit masks over the capture edges: known 1, known 0
def evaluate(tree, inputs, full):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "constant":
        return (full, 0) if tree[1] else (0, full)
    if kind == "not":
        one, zero = evaluate(tree[1], inputs, full)
        return (zero, one)
    a = evaluate(tree[1], inputs, full)
    b = evaluate(tree[2], inputs, full)
    if kind == "and":
        return (a[0] & b[0], a[1] | b[1])
    if kind == "or":
        return (a[0] | b[0], a[1] & b[1])
    return ((a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1]))


def differs(a, b):
    return (a[0] ^ b[0]) | (a[1] ^ b[1])


def count(mask):
    return bin(mask).count("1")

# ============================================================================
# Netlist
# ============================================================================


class Design:
    def __init__(self, netlist_path, liberty_paths):
        self.cells     = read_liberty(liberty_paths)
        self.instances = {}
        text = open(netlist_path).read()
        for match in coverage.INSTANCE.finditer(text):
            name = match.group(2).strip().lstrip("\\")
            pins = {}
            for pin, expression in coverage.CONNECTION.findall(match.group(3)):
                nets = [item.strip().lstrip("\\") for item in expression.strip("{} \n").split(",")] if expression else []
                pins[pin] = [net for net in nets if net]
            self.instances[name] = (match.group(1), pins)
        if not self.instances:
            raise SystemExit(f"{netlist_path}: no instances")

        self.readers = collections.defaultdict(list)
        self.driver  = {}
        for name, (cell, pins) in self.instances.items():
            directions = self.cells.get(cell, {"direction": {}})["direction"]
            for pin, nets in pins.items():
                for net in nets:
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.readers[net].append((name, pin))

        self.gates = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if not library or library["state"] or not cell.startswith("sg13g2_") or "Pad" in cell:
                continue
            for pin, function in library["function"].items():
                if library["direction"].get(pin) == "output" and pins.get(pin):
                    tree = parse_function(function)
                    inputs = {input_pin: pins[input_pin][0] for input_pin in function_pins(tree) if pins.get(input_pin)}
                    self.gates[name] = (pins[pin][0], tree, inputs)
        self.level = {}
        for name in self.gates:
            self.levelize(name)

    def levelize(self, start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in self.level:
                stack.pop()
                continue
            waiting = [self.driver[net][0] for net in self.gates[name][2].values()
                       if net in self.driver and self.driver[net][0] in self.gates
                       and self.driver[net][0] not in self.level]
            if waiting:
                stack.extend(waiting)
                continue
            self.level[name] = max([self.level[self.driver[net][0]] + 1 for net in self.gates[name][2].values()
                                    if net in self.driver and self.driver[net][0] in self.gates] or [0])
            stack.pop()

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def through_buffers(self, net):
        """First driver that is not a buffer or inverter, and the inversions on the way."""
        inverted = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if not driver or not self.cell(driver[0]).startswith(BUFFER_CELLS):
                return net, driver, inverted
            inverted ^= self.cell(driver[0]).startswith("sg13g2_inv")
            net = self.net(driver[0], "A")
        return net, self.driver.get(net), inverted

    def clock_gate(self, flop):
        net, driver, _ = self.through_buffers(self.net(flop, "CLK"))
        return driver[0] if driver and self.cell(driver[0]).startswith("sg13g2_slgcp") else None

    def fanin_flops(self, net, limit=3000):
        flops, seen, stack = set(), set(), [net]
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if not driver:
                continue
            if driver[0] in self.gates:
                stack.extend(self.gates[driver[0]][2].values())
            elif self.cell(driver[0]).startswith(FLOP_CELLS):
                flops.add(driver[0])
        return flops

# ============================================================================
# Capture frames from the good machine
# ============================================================================


class Frames:
    def __init__(self, prefix):
        names = [line.rstrip("\n") for line in open(prefix + ".nets")]
        self.patterns = []
        for line in open(prefix + ".index"):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"{prefix}.index: unparsed line {line.rstrip()}")
            self.patterns.append(int(fields[0]))
        edges = len(self.patterns)
        data = open(prefix + ".bin", "rb").read()
        if edges == 0 or len(data) != 2 * edges * len(names):
            raise SystemExit(f"{prefix}.bin: {len(data)} bytes, expected {2 * edges * len(names)} "
                             f"for {edges} edges and {len(names)} nets")
        self.full = (1 << edges) - 1
        self.random = sum(1 << i for i, pattern in enumerate(self.patterns) if RANDOM_FIRST <= pattern <= RANDOM_LAST)
        self.before = {}
        self.after  = {}
        width = len(names)
        ones  = bytes.maketrans(b"\x00\x01\x02", b"010")
        zeros = bytes.maketrans(b"\x00\x01\x02", b"100")
        for position, name in enumerate(names):
            column = data[position::width]
            for side, table in ((0, self.before), (1, self.after)):
                levels = column[side::2][::-1]
                table[name] = (int(levels.translate(ones), 2), int(levels.translate(zeros), 2))

    def good(self, net, after=False):
        table = self.after if after else self.before
        if net not in table:
            raise SystemExit(f"net {net} is not in the capture frames")
        return table[net]

# ============================================================================
# One fault in the capture frames
# ============================================================================


class Trace:
    """Faulty values in the site's cone at every capture edge at once."""

    def __init__(self, design, frames, fault):
        site, polarity = fault.rsplit(" ", 1)
        self.name, self.pin = site.rsplit("/", 1)
        self.design, self.frames = design, frames
        full = frames.full
        self.stuck = (full, 0) if polarity.endswith("1") else (0, full)
        cell = design.cell(self.name)
        output = design.cells[cell]["direction"].get(self.pin) == "output"
        net = design.net(self.name, self.pin)
        good = frames.good(net) if net else (0, 0)
        self.excited = good[1] if polarity.endswith("1") else good[0]
        self.override = None if output else (self.name, self.pin)
        self.faulty = {}
        self.sinks = set()
        self.frontier = {}
        queue, queued = [], set()

        def spread(net):
            for reader, pin in design.readers.get(net, []):
                if reader in design.gates:
                    if reader not in queued:
                        queued.add(reader)
                        heapq.heappush(queue, (design.level[reader], reader))
                else:
                    self.sinks.add((reader, pin))

        if output:
            self.faulty[net] = self.stuck
            spread(net)
        elif self.name in design.gates:
            queued.add(self.name)
            heapq.heappush(queue, (design.level[self.name], self.name))
        else:
            self.sinks.add((self.name, self.pin))

        while queue:
            _, gate = heapq.heappop(queue)
            output_net, tree, inputs = design.gates[gate]
            values = self.inputs(gate)
            value = evaluate(tree, values, full)
            difference = differs(value, frames.good(output_net))
            arriving = 0
            for pin, input_net in inputs.items():
                arriving |= differs(values[pin], frames.good(input_net))
            if arriving & ~difference & full:
                self.frontier[gate] = arriving & ~difference & full
            if difference:
                self.faulty[output_net] = value
                spread(output_net)

    def inputs(self, gate):
        values = {pin: self.faulty.get(net) or self.frames.good(net) for pin, net in self.design.gates[gate][2].items()}
        if self.override and self.override[0] == gate:
            values[self.override[1]] = self.stuck
        return values

    def pin_value(self, name, pin):
        if self.override == (name, pin):
            return self.stuck
        net = self.design.net(name, pin)
        return self.faulty.get(net) or self.frames.good(net)

    def flop_effect(self, flop):
        """Edges where the next state differs, and edges that clock the flop."""
        design, frames = self.design, self.frames
        pins = design.instances[flop][1]

        def next_state(value):
            if "SCE" not in pins:
                return value("D")
            select, scan, data = value("SCE"), value("SCD"), value("D")
            return ((select[0] & scan[0]) | (select[1] & data[0]) | (scan[0] & data[0]),
                    (select[0] & scan[1]) | (select[1] & data[1]) | (scan[1] & data[1]))

        faulty = next_state(lambda pin: self.pin_value(flop, pin))
        good = next_state(lambda pin: frames.good(design.net(flop, pin)))
        clock = design.net(flop, "CLK")
        clocked = frames.good(clock)[1] & frames.good(clock, True)[0]
        cleared = differs(self.pin_value(flop, "RESET_B"), frames.good(design.net(flop, "RESET_B"))) \
            if "RESET_B" in pins else 0
        return differs(faulty, good), clocked, cleared

    def blockers(self):
        """Per side net, the edges at which flipping it alone passes the effect."""
        found = collections.defaultdict(int)
        full = self.frames.full
        for gate, blocked in self.frontier.items():
            _, tree, inputs = self.design.gates[gate]
            faulty = self.inputs(gate)
            good = {pin: self.frames.good(net) for pin, net in inputs.items()}
            for pin, net in inputs.items():
                if net in self.faulty or self.override == (gate, pin):
                    continue
                flipped = (good[pin][1], good[pin][0])
                passed = differs(evaluate(tree, dict(faulty, **{pin: flipped}), full),
                                 evaluate(tree, dict(good, **{pin: flipped}), full)) & blocked
                if passed:
                    found[net] |= passed
        return found

# ============================================================================
# Causes
# ============================================================================


def structural_sinks(design, name, pin):
    cell = design.cell(name)
    if design.cells[cell]["direction"].get(pin) == "output":
        start = design.net(name, pin)
    elif name in design.gates:
        start = design.gates[name][0]
    else:
        return None
    kinds, seen, stack = set(), set(), [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for reader, _ in design.readers.get(net, []):
            if reader in design.gates:
                stack.append(design.gates[reader][0])
                continue
            reader_cell = design.cell(reader)
            if reader_cell.startswith(FLOP_CELLS + ("sg13g2_slgcp", "sg13g2_dllrq")):
                kinds.add("flop")
            elif reader_cell.startswith("RM_"):
                kinds.add("macro")
            elif "Pad" in reader_cell:
                kinds.add("pad")
    return kinds


def register_family(instance):
    name = instance.split("$", 1)[0]
    name = re.sub(r"u_cpu\d", "u_cpuN", name)
    return re.sub(r"\[\d+\]", "[]", name)


def classify_fault(design, frames, fault):
    trace = Trace(design, frames, fault)
    result = {"fault": fault, "excited": count(trace.excited & frames.random), "gates": [], "macros": [],
              "blocker": None}
    if not trace.excited:
        result["cause"] = "site constant at every capture edge"
        return result, trace

    reached = unclocked = 0
    for reader, pin in trace.sinks:
        cell = design.cell(reader)
        if cell.startswith(FLOP_CELLS):
            difference, clocked, cleared = trace.flop_effect(reader)
            reached |= (difference & clocked) | cleared
            if difference & ~clocked:
                unclocked |= difference & ~clocked
                result["gates"].append(design.clock_gate(reader) or "free-running clock")
        elif cell.startswith(("sg13g2_slgcp", "sg13g2_dllrq")):
            for enable_pin in ("GATE", "SCE", "D", "GATE_N"):
                if enable_pin in design.instances[reader][1] and \
                        differs(trace.pin_value(reader, enable_pin), frames.good(design.net(reader, enable_pin))):
                    reached |= frames.full
        elif cell.startswith("RM_"):
            result["macros"].append(reader)
    if reached:
        result["cause"] = "reaches a clocked flop in this model"
    elif unclocked:
        result["cause"] = "at D of clock-gated flops, gate off"
    elif result["macros"]:
        kinds = structural_sinks(design, trace.name, trace.pin) or set()
        result["cause"] = "only SRAM inputs, stand-ins in capture" if "flop" in kinds \
            else "only SRAM inputs, no flop in the cone"
    else:
        kinds = structural_sinks(design, trace.name, trace.pin)
        if kinds is None or not kinds:
            result["cause"] = "no load but antenna diodes or open pins"
            return result, trace
        best = None
        for net, mask in trace.blockers().items():
            good = frames.good(net)
            blocking = 1 if count(good[0] & mask) >= count(good[1] & mask) else 0
            enabling = count((good[1] if blocking else good[0]) & frames.random)
            key = (enabling, -count(mask))
            if best is None or key < best[0]:
                best = (key, net, blocking)
        if best is None:
            result["cause"] = "blocked, no single side input passes it"
        else:
            enabling = best[0][0]
            source, _, inverted = design.through_buffers(best[1])
            result["blocker"] = (source, best[2] ^ inverted, enabling)
            result["cause"] = ("blocked by a side input constant in capture" if enabling == 0 else
                               f"blocked by a side input enabling in at most {RARE} of 128" if enabling <= RARE else
                               "blocked, side inputs often enabling")
    return result, trace

# ============================================================================
# Report
# ============================================================================


def clock_gate_activity(design, frames):
    activity = {}
    for name, (cell, pins) in design.instances.items():
        if cell.startswith("sg13g2_slgcp"):
            enable = frames.good(pins["GATE"][0])
            test = frames.good(pins["SCE"][0])
            activity[name] = (count(enable[0] & frames.random), count(enable[0]), count(test[0]))
    return activity


def model_agreement(design, frames, sample, rows):
    """Share of the capture-detected data-path faults that the model sees reach a clocked flop."""
    checked = agreed = 0
    for fault in sample:
        row = rows[fault]
        if row["detected"] != "1" or row["segment"] != "capture":
            continue
        name, pin = fault.rsplit(" ", 1)[0].rsplit("/", 1)
        net = design.net(name, pin)
        if pin in ("CLK", "SCE", "SCD", "GATE", "RESET_B") or net is None or "clk" in net or "clknet" in net:
            continue
        checked += 1
        result, _ = classify_fault(design, frames, fault)
        agreed += result["cause"] == "reaches a clocked flop in this model"
    return agreed, checked


def main():
    parser = argparse.ArgumentParser(description="Causes of faults excited but never captured")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--frames", required=True, help="prefix written by fsim frames")
    parser.add_argument("--sample", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--reason", default="excited, effect never reached a flop")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sample   = coverage.read_faults(options.sample)
    rows     = coverage.read_results(options.results, sample)
    netlist  = coverage.Netlist(options.netlist, options.liberty)
    selected = [fault for fault in sample if rows[fault]["detected"] != "1"
                and coverage.classify(fault, rows[fault], netlist)[1] == options.reason]
    if not selected:
        raise SystemExit(f"no undetected fault of the class '{options.reason}'")
    design = Design(options.netlist, options.liberty)
    frames = Frames(options.frames)

    # model check on faults the program did catch in capture
    agreed, checked = model_agreement(design, frames, sample, rows)
    if checked == 0:
        raise SystemExit("no capture-detected fault to check the model on")

    results = [classify_fault(design, frames, fault)[0] for fault in selected]
    causes = collections.Counter(result["cause"] for result in results)
    gates = collections.Counter()
    for result in results:
        for gate in set(result["gates"]):
            gates[gate] += 1
    activity = clock_gate_activity(design, frames)
    macros = collections.Counter(macro for result in results for macro in set(result["macros"]))
    blockers = collections.defaultdict(list)
    for result in results:
        if result["blocker"]:
            blockers[result["blocker"]].append(result["fault"])

    lines = [f"Causes of the class '{options.reason}'", "",
             f"{'faults':<34} {len(selected)}",
             f"{'capture edges in the frames':<34} {len(frames.patterns)} ({count(frames.random)} random)",
             f"{'model check':<34} {agreed} of {checked} capture-detected data-path faults reach a clocked flop "
             f"({100.0 * agreed / checked:.1f}%)", "",
             "Faults by cause"]
    for cause, number in causes.most_common():
        lines.append(f"  {number:>5}  {cause}")
    lines += ["", "Clock gates in front of the flops the effect reached (GATE high in random captures, "
              "in all captures, SCE high)"]
    for gate, number in gates.most_common():
        enable = activity.get(gate)
        shown = f"{enable[0]:>4} {enable[1]:>4} {enable[2]:>4}" if enable else ""
        lines.append(f"  {number:>5}  {gate:<64} {shown}")
    lines += ["", "SRAM macros the effect entered"]
    for macro, number in macros.most_common():
        lines.append(f"  {number:>5}  {macro}")
    lines += ["", "Side inputs that block the effect (net, blocking value, enabling captures of 128, "
              "main source registers)"]
    for (net, blocking, enabling), faults in sorted(blockers.items(), key=lambda item: -len(item[1]))[:25]:
        families = collections.Counter(register_family(flop) for flop in design.fanin_flops(net))
        main_sources = ", ".join(f"{family} ({number})" for family, number in families.most_common(3))
        lines.append(f"  {len(faults):>5}  {net:<44} {blocking} {enabling:>4}  {main_sources}")
    lines += ["", "Faults"]
    for result in results:
        detail = result["blocker"][0] if result["blocker"] else ",".join(sorted(set(filter(None, result["gates"]))))
        lines.append(f"  {result['fault']:<56} {result['excited']:>4}  {result['cause']}  {detail}")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    print("\n".join(lines[:40]))

    if agreed < AGREEMENT * checked:
        print(f"MISS CAUSES FAIL: the model agrees on only {agreed} of {checked} capture-detected faults")
        return 1
    if causes.get("reaches a clocked flop in this model"):
        print(f"MISS CAUSES FAIL: {causes['reaches a clocked flop in this model']} undetected faults reach a "
              f"clocked flop in the model, so model and fault simulator disagree")
        return 1
    print(f"MISS CAUSES DONE: {len(selected)} faults in {len(causes)} causes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
