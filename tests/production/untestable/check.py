#!/usr/bin/env python3
# ============================================================================
# check.py      Independent check of untestable-fault certificates
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CHECKER       = "drat-trim"
CHECKER_TIME  = 600
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}

# ============================================================================
# Cell library
# ============================================================================


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']", expression)


class Parser:
    """Boolean expression of a liberty function, read into a nested tuple."""

    def __init__(self, expression):
        self.items = tokens_of(expression)
        self.place = 0

    def peek(self):
        return self.items[self.place] if self.place < len(self.items) else None

    def take(self):
        item = self.peek()
        self.place += 1
        return item

    def parse(self):
        tree = self.sum()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()}")
        return tree

    def sum(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product(self):
        factors = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor(self):
        item = self.take()
        if item == "!":
            tree = ("not", [self.factor()])
        elif item == "(":
            tree = self.sum()
            if self.take() != ")":
                raise ValueError("missing )")
        elif item in ("0", "1"):
            tree = ("const", int(item))
        elif item is not None and re.match(r"[A-Za-z_]", item):
            tree = ("pin", item)
        else:
            raise ValueError(f"unexpected {item}")
        while self.peek() == "'":
            self.take()
            tree = ("not", [tree])
        return tree


def evaluate(tree, values):
    what, body = tree
    if what == "pin":
        return values[body]
    if what == "const":
        return body
    if what == "not":
        return 1 - evaluate(body[0], values)
    results = [evaluate(part, values) for part in body]
    if what == "and":
        return int(all(results))
    if what == "or":
        return int(any(results))
    return sum(results) % 2


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)
        for name, cell in self.cells.items():
            self.settle(name, cell)

    def read(self, path):
        cell = pin = None
        for line in open(path):
            words = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if found:
                cell = self.cells.setdefault(found.group(1), {"dir": {}, "fun": {}, "state": False})
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", words) or words.startswith(("clock_gating_integrated_cell",
                                                                                   "three_state")) \
                    or re.match(r"pad_cell\s*:\s*true", words):
                cell["state"] = True
                continue
            found = re.match(r"direction\s*:\s*\"?(\w+)", words)
            if found and pin and not pin.startswith("int_"):
                cell["dir"][pin] = found.group(1)
                continue
            found = re.match(r"function\s*:\s*\"(.*)\"", words)
            if found and pin:
                cell["fun"][pin] = found.group(1)

    def settle(self, name, cell):
        inputs  = sorted(pin for pin, way in cell["dir"].items() if way == "input")
        outputs = sorted(pin for pin, way in cell["dir"].items() if way == "output")
        cell["in"], cell["out"] = inputs, outputs
        if name.startswith("sg13g2_antenna"):
            cell["role"] = "antenna"
            return
        if not outputs or cell["state"] or any(pin not in cell["fun"] for pin in outputs):
            cell["role"] = "opaque"
            return
        trees = {pin: Parser(cell["fun"][pin]).parse() for pin in outputs}
        if len(outputs) == 1 and trees[outputs[0]][0] == "const":
            cell["role"] = "tie"
            cell["level"] = trees[outputs[0]][1]
            return
        cell["role"] = "gate"
        cell["table"] = {}
        for pin, tree in trees.items():
            rows = []
            for row in range(1 << len(inputs)):
                rows.append(evaluate(tree, {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}))
            cell["table"][pin] = rows

# ============================================================================
# Netlist
# ============================================================================


def read_outputs(path):
    """Bits of the module's output and inout ports, which the tester observes."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    bits = set()
    for _, declaration in re.findall(r"\b(output|inout)\b([^;]*);", text):
        width = re.match(r"\s*(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)", declaration, re.S)
        names = re.sub(r"^\s*wire\b", "", width.group(3) if width else declaration).split(",")
        for name in (item.strip().lstrip("\\").strip() for item in names):
            if not name:
                continue
            if width:
                first, last = sorted((int(width.group(1)), int(width.group(2))))
                bits.update(f"{name}[{bit}]" for bit in range(first, last + 1))
            else:
                bits.add(name)
    return bits


def read_netlist(path):
    """Instances as name -> (cell, {pin: [net, ...]}), read statement by statement."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    token = re.compile(r"\\\S+|1'b[01]|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},.;]")
    items = token.findall(text[text.index(");") + 2:])
    place = 0
    while place < len(items):
        head = items[place]
        if head in ("wire", "input", "output", "inout"):
            while items[place] != ";":
                place += 1
            place += 1
            continue
        if head == "endmodule":
            break
        if head == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        cell, name = head, items[place + 1].lstrip("\\")
        if items[place + 2] != "(":
            raise SystemExit(f"{path}: cannot read the instance after {cell}")
        place += 3
        pins = {}
        while items[place] != ")":
            if items[place] == ",":
                place += 1
                continue
            if items[place] != ".":
                raise SystemExit(f"{path}: cannot read the pins of {name}")
            pin = items[place + 1]
            place += 3
            nets = []
            depth = 1
            while depth:
                item = items[place]
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                elif item not in ("{", "}", ","):
                    nets.append(item.lstrip("\\"))
                place += 1
            pins[pin] = nets
        place += 1
        if items[place] != ";":
            raise SystemExit(f"{path}: no ; after {name}")
        place += 1
        instances[name] = (cell, pins)
    return instances


class Circuit:
    def __init__(self, netlist, library):
        self.library = library
        self.instances = read_netlist(netlist)
        self.outputs = read_outputs(netlist)
        self.source = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            ways = library.cells.get(cell, {}).get("dir", {})
            for pin, nets in pins.items():
                for net in nets:
                    if ways.get(pin) == "output":
                        if net in self.source:
                            raise SystemExit(f"{net}: driven twice")
                        self.source[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.rank = self.levels()

    def role(self, name):
        return self.library.cells.get(self.instances[name][0], {}).get("role", "opaque")

    def cell(self, name):
        return self.library.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin) or []
        return nets[0] if len(nets) == 1 else None

    def gate_outputs(self, name):
        return [(pin, self.pin_net(name, pin)) for pin in self.cell(name)["out"] if self.pin_net(name, pin)]

    def driver_gate(self, net):
        found = self.source.get(net)
        return found[0] if found and self.role(found[0]) == "gate" else None

    def levels(self):
        """Depth of every gate from the free nets; a loop is refused."""
        rank = {}
        for start in self.instances:
            if self.role(start) != "gate" or start in rank:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    active.discard(name)
                    depth = 0
                    for pin in self.cell(name)["in"]:
                        before = self.driver_gate(self.pin_net(name, pin))
                        if before:
                            depth = max(depth, rank[before] + 1)
                    rank[name] = depth
                    continue
                if name in rank:
                    continue
                if name in active:
                    raise SystemExit(f"combinational loop at {name}")
                active.add(name)
                stack.append((name, True))
                for pin in self.cell(name)["in"]:
                    before = self.driver_gate(self.pin_net(name, pin))
                    if before and before not in rank:
                        if before in active:
                            raise SystemExit(f"combinational loop at {before}")
                        stack.append((before, False))
        return rank

    def level_of(self, net):
        if net in CONSTANT_NETS:
            return CONSTANT_NETS[net]
        found = self.source.get(net)
        if found and self.role(found[0]) == "tie":
            return self.cell(found[0])["level"]
        return None

    def outcome(self, name, known, unknown):
        """Per output: 0 or 1 when fixed over all unknown inputs, else None."""
        cell = self.cell(name)
        values = []
        for pin in cell["in"]:
            net = self.pin_net(name, pin)
            values.append(None if net is None or net in unknown else known.get(net))
        result = {}
        for pin in cell["out"]:
            rows = cell["table"][pin]
            seen = set()
            for row in range(len(rows)):
                if all(value is None or (row >> bit) & 1 == value for bit, value in enumerate(values)):
                    seen.add(rows[row])
            result[pin] = seen.pop() if len(seen) == 1 else None
        return result

    def fixed_levels(self):
        known = {}
        for net in set(self.source) | set(self.loads):
            level = self.level_of(net)
            if level is not None:
                known[net] = level
        for name in sorted((name for name in self.rank), key=lambda name: self.rank[name]):
            result = self.outcome(name, known, ())
            for pin, net in self.gate_outputs(name):
                if result[pin] is not None:
                    known[net] = result[pin]
        return known

# ============================================================================
# Checks of one certificate
# ============================================================================


class Refused(Exception):
    pass


def site_of(circuit, fault):
    words = fault.split()
    if len(words) != 2 or words[1] not in ("sa0", "sa1"):
        raise Refused("fault not understood")
    name, pin = words[0].rsplit("/", 1)
    if name not in circuit.instances:
        raise Refused(f"no instance {name}")
    if circuit.role(name) not in ("gate", "tie", "opaque") or not circuit.instances[name][0].startswith("sg13g2_"):
        raise Refused(f"{name} is not a standard cell of the fault list")
    net = circuit.pin_net(name, pin)
    if net is None:
        raise Refused(f"pin {pin} of {name} is not connected to one net")
    way = circuit.library.cells.get(circuit.instances[name][0], {}).get("dir", {}).get(pin)
    return name, pin, net, way == "output", int(words[1][-1])


def check_constant(circuit, fault, body):
    name, pin, net, _, stuck = site_of(circuit, fault)
    steps = [line.split()[1:] for line in body if line.startswith("trace ")]
    if not steps or any(len(step) != 2 for step in steps):
        raise Refused("no trace")
    first, first_net = steps[0]
    if first == "constant":
        if first_net not in CONSTANT_NETS:
            raise Refused(f"{first_net} is not a constant")
        level = CONSTANT_NETS[first_net]
    else:
        if first not in circuit.instances or circuit.role(first) != "tie":
            raise Refused(f"trace starts at {first}, not a tie cell")
        if circuit.source.get(first_net, (None,))[0] != first:
            raise Refused(f"{first} does not drive {first_net}")
        level = circuit.cell(first)["level"]
    previous = first_net
    for step, step_net in steps[1:]:
        if step not in circuit.instances or circuit.role(step) != "gate":
            raise Refused(f"{step} in the trace is not a logic cell")
        cell = circuit.cell(step)
        if len(cell["in"]) != 1 or len(cell["out"]) != 1:
            raise Refused(f"{step} is not a buffer or inverter")
        rows = cell["table"][cell["out"][0]]
        if rows not in ([0, 1], [1, 0]):
            raise Refused(f"{step} is not a buffer or inverter")
        if circuit.pin_net(step, cell["in"][0]) != previous:
            raise Refused(f"{step} does not read {previous}")
        if circuit.source.get(step_net) != (step, cell["out"][0]):
            raise Refused(f"{step} does not drive {step_net}")
        level = rows[level]
        previous = step_net
    if previous != net:
        raise Refused(f"trace ends at {previous}, the site is on {net}")
    if level != stuck:
        raise Refused(f"site holds {level}, fault is stuck at {stuck}")
    return "site held at its stuck value by a tie cell"


def walk_cone(circuit, fault, known):
    """Nets the fault can change when constants block, with the sinks and ends met."""
    name, pin, net, at_output, _ = site_of(circuit, fault)
    changed, sinks, ends = set(), set(), set()
    waiting = set()

    def reach(current):
        if current in changed:
            return
        changed.add(current)
        if current in circuit.outputs:
            sinks.add(("port", current))
        elif not circuit.loads.get(current):
            ends.add(f"end unread {current}")
        for load, load_pin in circuit.loads.get(current, []):
            role = circuit.role(load)
            if role == "antenna":
                ends.add(f"end diode {load}")
            elif role == "gate":
                waiting.add(load)
            else:
                sinks.add((load, load_pin))

    def step(gate, unknown):
        outputs = circuit.gate_outputs(gate)
        if not outputs:
            ends.add(f"end open {gate}")
            return
        result = circuit.outcome(gate, known, unknown)
        for out_pin, out_net in outputs:
            if result[out_pin] is None:
                reach(out_net)
            else:
                ends.add(f"end blocked {gate} {out_pin}")

    role = circuit.role(name)
    if at_output:
        reach(net)
    elif role == "gate":
        step(name, {net})
    else:
        sinks.add((name, pin))
    done = set()
    while waiting:
        gate = min(waiting, key=lambda item: (circuit.rank[item], item))
        waiting.discard(gate)
        if gate in done:
            continue
        done.add(gate)
        step(gate, changed)
    return changed, sinks, ends


def tie_cells_behind(circuit, net):
    ties, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in CONSTANT_NETS:
            ties.add(current)
            continue
        found = circuit.source.get(current)
        if not found:
            continue
        if circuit.role(found[0]) == "tie":
            ties.add(found[0])
        elif circuit.role(found[0]) == "gate":
            stack.extend(circuit.pin_net(found[0], pin) for pin in circuit.cell(found[0])["in"]
                         if circuit.pin_net(found[0], pin))
    return ties


def check_cone(circuit, fault, body, known):
    changed, sinks, ends = walk_cone(circuit, fault, known)
    if sinks:
        load, load_pin = sorted(sinks)[0]
        raise Refused(f"the fault reaches {len(sinks)} sink pins, first {load}/{load_pin}")
    listed = {line.split(" ", 1)[1] for line in body if line.startswith("net ")}
    if listed != changed:
        extra = sorted(changed - listed)
        raise Refused(f"cone differs from the listed nets ({len(listed)} listed, {len(changed)} found"
                      + (f", {extra[0]} not listed)" if extra else ")"))
    listed_ends = {line for line in body if line.startswith("end ")}
    if listed_ends != ends:
        raise Refused("listed ends differ from the cone's own")
    for line in body:
        if not line.startswith("constant "):
            continue
        words = line.split()
        if len(words) < 5 or words[3] != "ties":
            raise Refused(f"constant line not understood: {line}")
        net, level, ties = words[1], int(words[2]), set(words[4:])
        if known.get(net) != level:
            raise Refused(f"{net} is not held at {level}")
        behind = tie_cells_behind(circuit, net)
        if not ties or not ties <= behind:
            raise Refused(f"{net} is not traced to the listed tie cells")
    blocked = [line for line in ends if line.startswith("end blocked")]
    for line in blocked:
        gate = line.split()[2]
        for pin in circuit.cell(gate)["in"]:
            net = circuit.pin_net(gate, pin)
            if net and net not in changed and net in known and not any(
                    text.startswith(f"constant {net} ") for text in body):
                raise Refused(f"blocking constant {net} at {gate} is not traced")
    kinds = sorted({line.split()[1] for line in ends})
    return {"diode": "load is only antenna diodes", "unread": "output drives no load",
            "open": "load is only open cell pins", "blocked": "every path blocked by constants"}.get(
        kinds[0] if len(kinds) == 1 else "", "cone ends at " + ", ".join(kinds))

# ============================================================================
# Solver certificates
# ============================================================================


def frame_of(circuit, fault):
    """Changed nets, observed nets and the good frame that the miter needs."""
    name, pin, net, at_output, stuck = site_of(circuit, fault)
    role = circuit.role(name)
    changed = set()
    todo = [net] if at_output else ([out for _, out in circuit.gate_outputs(name)] if role == "gate" else [])
    while todo:
        current = todo.pop()
        if current in changed:
            continue
        changed.add(current)
        for load, _ in circuit.loads.get(current, []):
            if circuit.role(load) == "gate":
                todo.extend(out for _, out in circuit.gate_outputs(load))
    observed = {current for current in changed if current in circuit.outputs
                or any(circuit.role(load) == "opaque" for load, _ in circuit.loads.get(current, []))}
    faulty_gates = {circuit.source[current][0] for current in changed if circuit.driver_gate(current)}
    if at_output:
        faulty_gates.discard(name)
    elif role == "gate":
        faulty_gates.add(name)
    frame = set(changed)
    todo = [circuit.pin_net(gate, input_pin) for gate in faulty_gates for input_pin in circuit.cell(gate)["in"]]
    if not at_output and role != "gate":
        todo.append(net)
    for current in changed:
        gate = circuit.driver_gate(current)
        if gate:
            todo.extend(circuit.pin_net(gate, input_pin) for input_pin in circuit.cell(gate)["in"])
    while todo:
        current = todo.pop()
        if current is None or current in frame:
            continue
        frame.add(current)
        gate = circuit.driver_gate(current)
        if gate:
            todo.extend(circuit.pin_net(gate, input_pin) for input_pin in circuit.cell(gate)["in"])
    return changed, observed, frame, faulty_gates


def rows_of(circuit, gate, out_pin, symbol_of, out_literal):
    cell = circuit.cell(gate)
    symbols = [symbol_of(pin) for pin in cell["in"]]
    if any(symbol is None for symbol in symbols):
        return []
    names = sorted({symbol for symbol in symbols if isinstance(symbol, int)})
    table = cell["table"][out_pin]
    clauses = []
    for row in range(1 << len(names)):
        pick = {variable: (row >> bit) & 1 for bit, variable in enumerate(names)}
        index = 0
        for bit, symbol in enumerate(symbols):
            level = symbol[1] if isinstance(symbol, tuple) else pick[symbol]
            index |= level << bit
        clause = [f"-{variable}" if pick[variable] else str(variable) for variable in names]
        clause.append(str(out_literal) if table[index] else f"-{out_literal}")
        clauses.append(" ".join(clause))
    return clauses


def check_solver(circuit, fault, body, proofs):
    name, pin, net, at_output, stuck = site_of(circuit, fault)
    changed, observed, frame, faulty_gates = frame_of(circuit, fault)
    listed = {kind: [line.split(" ", 1)[1] for line in body if line.startswith(kind + " ")]
              for kind in ("good", "faulty", "observe")}
    for kind, own in (("good", frame), ("faulty", changed), ("observe", observed)):
        if set(listed[kind]) != own or len(listed[kind]) != len(own):
            raise Refused(f"{kind} nets differ from the checker's ({len(listed[kind])} listed, {len(own)} found)")
    if not observed and (at_output or circuit.role(name) == "gate"):
        raise Refused("no observed net")
    number = {}
    for kind in ("good", "faulty", "observe"):
        for current in listed[kind]:
            number[(kind, current)] = len(number) + 1

    clauses = []
    for current in listed["good"]:
        level = circuit.level_of(current)
        if level is not None:
            clauses.append(f"{'' if level else '-'}{number[('good', current)]}")
            continue
        gate = circuit.driver_gate(current)
        if gate:
            out_pin = circuit.source[current][1]
            clauses += rows_of(circuit, gate, out_pin,
                               lambda input_pin, gate=gate: (number[("good", circuit.pin_net(gate, input_pin))]
                                                             if circuit.pin_net(gate, input_pin) else None),
                               number[("good", current)])
    if at_output:
        clauses.append(f"{'' if stuck else '-'}{number[('faulty', net)]}")
    for gate in faulty_gates:
        def symbol(input_pin, gate=gate):
            if gate == name and input_pin == pin:
                return ("level", stuck)
            current = circuit.pin_net(gate, input_pin)
            if current is None:
                return None
            return number[("faulty", current)] if current in changed else number[("good", current)]
        for out_pin, out_net in circuit.gate_outputs(gate):
            clauses += rows_of(circuit, gate, out_pin, symbol, number[("faulty", out_net)])
    if not at_output and circuit.role(name) != "gate":
        clauses.append(f"{'-' if stuck else ''}{number[('good', net)]}")
    else:
        for current in listed["observe"]:
            seen, good, bad = number[("observe", current)], number[("good", current)], number[("faulty", current)]
            clauses.append(f"-{seen} {good} {bad}")
            clauses.append(f"-{seen} -{good} -{bad}")
        clauses.append(" ".join(str(number[("observe", current)]) for current in listed["observe"]))

    proof_lines = [line for line in body if line.startswith("proof ")]
    if len(proof_lines) != 1:
        raise Refused("no proof named")
    proof = os.path.join(proofs, proof_lines[0].split(" ", 1)[1])
    if not os.path.isfile(proof):
        raise Refused(f"proof {proof} missing")
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(f"p cnf {len(number)} {len(clauses)}\n")
        handle.write("".join(clause + " 0\n" for clause in clauses))
        formula = handle.name
    try:
        run = subprocess.run([CHECKER, formula, proof, "-t", str(CHECKER_TIME), "-w"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise SystemExit(f"check: {CHECKER} is not installed")
    finally:
        os.remove(formula)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("s ")]
    if verdict != ["s VERIFIED"]:
        raise Refused(f"{CHECKER}: {verdict[0] if verdict else 'no verdict'}")
    return "no assignment reaches a sink (solver proof)"

# ============================================================================
# Certificate file
# ============================================================================


def read_certificates(path):
    blocks = []
    proofs = None
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        if line.startswith("untestable-certificates "):
            words = line.split()
            if words[1] != "1" or len(words) != 4 or words[2] != "proofs":
                raise SystemExit(f"{path}:{number}: unknown certificate format")
            proofs = os.path.join(os.path.dirname(os.path.abspath(path)), words[3])
            continue
        if line.startswith("certificate "):
            if current is not None:
                raise SystemExit(f"{path}:{number}: certificate not closed")
            current = (line.split(" ", 1)[1], [])
            continue
        if current is None:
            raise SystemExit(f"{path}:{number}: line outside a certificate")
        if line == "done":
            blocks.append(current)
            current = None
            continue
        current[1].append(line)
    if current is not None:
        raise SystemExit(f"{path}: last certificate not closed")
    if proofs is None:
        raise SystemExit(f"{path}: no format line")
    return proofs, blocks


def main():
    parser = argparse.ArgumentParser(description="Check untestable-fault certificates against a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--certificates", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect-refused", help="file of planted faults whose certificates must be refused")
    options = parser.parse_args()

    library = Library(options.liberty)
    circuit = Circuit(options.netlist, library)
    known = circuit.fixed_levels()
    proofs, blocks = read_certificates(options.certificates)
    digest = hashlib.sha256(open(options.netlist, "rb").read()).hexdigest()

    results = []
    seen = set()
    for fault, body in blocks:
        if fault in seen:
            results.append(("refused", fault, "certified twice"))
            continue
        seen.add(fault)
        kinds = [line.split(" ", 1)[1] for line in body if line.startswith("kind ")]
        try:
            if kinds == ["constant"]:
                reason = check_constant(circuit, fault, body)
            elif kinds == ["cone"]:
                reason = check_cone(circuit, fault, body, known)
            elif kinds == ["solver"]:
                reason = check_solver(circuit, fault, body, proofs)
            else:
                raise Refused("no kind")
            results.append(("confirmed", fault, f"{kinds[0]} | {reason}"))
        except Refused as refusal:
            results.append(("refused", fault, str(refusal)))

    with open(options.out, "w") as handle:
        handle.write(f"# Generated by tests/production/untestable/check.py from {options.certificates}; do not edit.\n")
        handle.write(f"netlist-sha256 {digest}\n")
        for verdict, fault, text in results:
            handle.write(f"{verdict} {fault} | {text}\n")

    confirmed = sum(1 for verdict, _, _ in results if verdict == "confirmed")
    refused = [(fault, text) for verdict, fault, text in results if verdict == "refused"]
    print(f"check: {len(results)} certificates, {confirmed} confirmed, {len(refused)} refused")
    for fault, text in refused[:20]:
        print(f"  refused {fault}: {text}")
    if options.expect_refused:
        wanted = {line.split("#", 1)[0].strip() for line in open(options.expect_refused)} - {""}
        if not wanted:
            print(f"CHECK FAIL: {options.expect_refused} names no planted fault")
            return 1
        missing = wanted - {fault for fault, _ in refused}
        if missing:
            print(f"CHECK FAIL: {len(missing)} planted certificates were confirmed, first {sorted(missing)[0]}")
            return 1
        others = len(refused) - len(wanted)
        print(f"CHECK PLANTED PASS: all {len(wanted)} planted certificates were refused"
              + (f", with {others} others whose cones the planted netlist changed" if others else ""))
        return 0
    if not results:
        print("CHECK FAIL: no certificates")
        return 1
    if refused:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
