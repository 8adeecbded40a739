#!/usr/bin/env python3
# ============================================================================
# prove.py      Untestable stuck-at faults with certificates
# ============================================================================

import argparse
import heapq
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

SEED        = 0x50524F56
SIM_WIDTH   = 1024
SIM_ROUNDS  = 4
SOLVER      = "cadical"
SOLVER_TIME = 120
REGION_CAP  = 200000

# ============================================================================
# Liberty
# ============================================================================


def python_expression(function):
    """A liberty function in Python bit operators on integers."""
    text = function.replace(" ", "")
    if not re.fullmatch(r"[A-Za-z0-9_!*+^&|()']+", text):
        raise SystemExit(f"liberty function not understood: {function}")
    text = re.sub(r"([A-Za-z_]\w*)'", r"!\1", text)
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()]", text):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("ALL")
        else:
            out.append(token)
    return " ".join(out)


class CellType:
    def __init__(self, name):
        self.name       = name
        self.directions = {}
        self.functions  = {}
        self.sequential = False
        self.tristate   = False
        self.pad        = False

    def finish(self):
        self.inputs  = sorted(pin for pin, way in self.directions.items() if way == "input")
        self.outputs = sorted(pin for pin, way in self.directions.items() if way == "output")
        self.kind = "box"
        if self.name.startswith("sg13g2_antenna"):
            self.kind = "diode"
        elif self.outputs and not self.sequential and not self.tristate and not self.pad \
                and all(pin in self.functions for pin in self.outputs):
            constant = {self.functions[pin].strip() for pin in self.outputs}
            if len(self.outputs) == 1 and constant <= {"0", "1"}:
                self.kind = "tie"
                self.value = int(constant.pop())
            else:
                self.kind = "logic"
        if self.kind == "logic":
            self.evaluators = {}
            for pin in self.outputs:
                body = python_expression(self.functions[pin])
                self.evaluators[pin] = eval(f"lambda ALL, {', '.join(self.inputs)}: ({body}) & ALL")


def read_liberty(paths):
    types = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = types.setdefault(match.group(1), CellType(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
                if match or "clock_gating_integrated_cell" in line:
                    cell.sequential = True
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin and not pin.startswith("int_"):
                    cell.directions[pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell.functions[pin] = match.group(1)
                    continue
                if re.match(r"\s*three_state\s*:", line):
                    cell.tristate = True
                if re.match(r"\s*pad_cell\s*:\s*true", line):
                    cell.pad = True
    for cell in types.values():
        cell.finish()
    return types

# ============================================================================
# Netlist
# ============================================================================


class Instance:
    __slots__ = ("name", "type", "pins", "kind", "order")

    def __init__(self, name, cell_type, pins, kind):
        self.name  = name
        self.type  = cell_type
        self.pins  = pins
        self.kind  = kind
        self.order = -1


def split_connections(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        body = text[start:index - 1].strip()
        if body.startswith("{"):
            nets = [item.strip() for item in body.strip("{}").split(",")]
        else:
            nets = [body] if body else []
        pins[match.group(1)] = [net.lstrip("\\").strip() for net in nets if net.strip()]
    return pins


def port_nets(statement):
    """Bit nets of an output or inout declaration."""
    match = re.match(r"(output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
    if not match:
        raise SystemExit(f"port declaration not understood: {statement[:80]}")
    names = [name.strip().lstrip("\\").strip() for name in match.group(4).split(",") if name.strip()]
    if match.group(2) is None:
        return names
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + 1)]


class Design:
    def __init__(self, path, liberty):
        self.types = read_liberty(liberty)
        self.instances = {}
        self.ports = set()
        text = re.sub(r"//[^\n]*", "", open(path).read())
        if re.search(r"\b(input|output|inout)\b", text[:text.index(";")]):
            raise SystemExit(f"{path}: port declarations in the module header are not handled")
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith(("output", "inout")):
                self.ports.update(port_nets(statement))
                continue
            if not statement or statement.startswith(("wire", "input", "endmodule", "assign")):
                if statement.startswith("assign"):
                    raise SystemExit(f"{path}: assign statements are not handled")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            cell_type = match.group(1)
            name = match.group(2).lstrip("\\")
            pins = split_connections(match.group(3))
            known = self.types.get(cell_type)
            kind = known.kind if known else "box"
            self.instances[name] = Instance(name, cell_type, pins, kind)
        self.connect()

    def direction(self, instance, pin):
        known = self.types.get(instance.type)
        return known.directions.get(pin) if known else None

    def connect(self):
        self.driver  = {}
        self.readers = defaultdict(list)
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                way = self.direction(instance, pin)
                for net in nets:
                    if way == "output":
                        if net in self.driver:
                            raise SystemExit(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.readers[net].append((instance, pin))
        self.order_logic()

    def constant_net(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        source = self.driver.get(net)
        if source and source[0].kind == "tie":
            return self.types[source[0].type].value
        return None

    def logic_inputs(self, instance):
        cell = self.types[instance.type]
        return [instance.pins[pin][0] if instance.pins.get(pin) else None for pin in cell.inputs]

    def order_logic(self):
        """Topological order of the logic cells; a loop stops the run."""
        pending = {}
        ready = []
        users = defaultdict(list)
        for instance in self.instances.values():
            if instance.kind != "logic":
                continue
            count = 0
            for net in self.logic_inputs(instance):
                source = self.driver.get(net) if net else None
                if source and source[0].kind == "logic":
                    count += 1
                    users[source[0].name].append(instance)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        self.logic = []
        while ready:
            instance = ready.pop()
            instance.order = len(self.logic)
            self.logic.append(instance)
            for user in users[instance.name]:
                pending[user.name] -= 1
                if pending[user.name] == 0:
                    ready.append(user)
        if len(self.logic) != len(pending):
            raise SystemExit(f"combinational loop through {len(pending) - len(self.logic)} cells")

    def output_nets(self, instance):
        cell = self.types[instance.type]
        return [(pin, instance.pins[pin][0]) for pin in cell.outputs if instance.pins.get(pin)]

# ============================================================================
# Random simulation of one capture frame
# ============================================================================


class Simulator:
    def __init__(self, design, width, seed):
        self.design = design
        self.width  = width
        self.mask   = (1 << width) - 1
        self.random = random.Random(seed)

    def good(self):
        design = self.design
        values = {}
        for net in set(design.readers) | set(design.driver):
            constant = design.constant_net(net)
            if constant is not None:
                values[net] = self.mask if constant else 0
            elif net not in design.driver or design.driver[net][0].kind != "logic":
                values[net] = self.random.getrandbits(self.width)
        for instance in design.logic:
            self.evaluate(instance, values, values)
        self.values = values

    def evaluate(self, instance, values, target, forced=None):
        cell = self.design.types[instance.type]
        arguments = []
        for pin in cell.inputs:
            nets = instance.pins.get(pin)
            if forced and pin in forced:
                arguments.append(forced[pin])
            elif not nets:
                arguments.append(self.random.getrandbits(self.width))
            else:
                arguments.append(values[nets[0]])
        changed = []
        for pin, net in self.design.output_nets(instance):
            target[net] = cell.evaluators[pin](self.mask, *arguments)
            changed.append(net)
        return changed

    def detects(self, fault):
        """True when some pattern of the last good run shows the fault at a sink."""
        design = self.design
        instance, pin, stuck = fault
        stuck_value = self.mask if stuck else 0
        faulty = {}
        queue = []

        def schedule(net):
            if net in design.ports:
                return True
            for reader, reader_pin in design.readers.get(net, []):
                if reader.kind == "logic":
                    heapq.heappush(queue, (reader.order, reader.name))
                elif reader.kind == "box":
                    return True
            return False

        net = instance.pins[pin][0]
        if self.design.direction(instance, pin) == "output":
            if self.values.get(net, 0) == stuck_value:
                return False
            faulty[net] = stuck_value
            if schedule(net):
                return True
        elif instance.kind == "box":
            return self.values.get(net, 0) != stuck_value
        elif instance.kind == "logic":
            if self.values.get(net, 0) == stuck_value:
                return False
            heapq.heappush(queue, (instance.order, instance.name))
        else:
            return False

        done = set()
        while queue:
            _, name = heapq.heappop(queue)
            if name in done:
                continue
            done.add(name)
            cell_instance = design.instances[name]
            view = ChainMap(faulty, self.values)
            forced = {pin: stuck_value} if cell_instance is instance else None
            outputs = {}
            self.evaluate(cell_instance, view, outputs, forced)
            for out_net, value in outputs.items():
                if value != self.values[out_net]:
                    faulty[out_net] = value
                    if schedule(out_net):
                        return True
        return False


class ChainMap:
    __slots__ = ("first", "second")

    def __init__(self, first, second):
        self.first  = first
        self.second = second

    def __getitem__(self, key):
        value = self.first.get(key)
        return value if value is not None else self.second[key]

# ============================================================================
# Structure of a fault
# ============================================================================


def three_valued(design, instance, values, unknown=()):
    """Output values of a logic cell over every completion of its unknown inputs."""
    cell = design.types[instance.type]
    nets = [instance.pins.get(pin) for pin in cell.inputs]
    known = []
    free = []
    for position, net in enumerate(nets):
        value = None if (not net or net[0] in unknown) else values.get(net[0])
        known.append(value)
        if value is None:
            free.append(position)
    results = {}
    for pin, _ in design.output_nets(instance):
        seen = set()
        for row in range(1 << len(free)):
            arguments = list(known)
            for bit, position in enumerate(free):
                arguments[position] = (row >> bit) & 1
            seen.add(cell.evaluators[pin](1, *arguments))
            if len(seen) == 2:
                break
        results[pin] = seen.pop() if len(seen) == 1 else None
    return results


def constants(design):
    """Nets whose value is fixed by tie cells whatever the free nets hold."""
    values = {}
    for net in set(design.readers) | set(design.driver):
        constant = design.constant_net(net)
        if constant is not None:
            values[net] = constant
    for instance in design.logic:
        result = three_valued(design, instance, values)
        for pin, net in design.output_nets(instance):
            if result[pin] is not None:
                values[net] = result[pin]
    return values


def tie_sources(design, net, limit=64):
    """Tie cells in the constant fan-in of a net."""
    ties = set()
    stack = [net]
    seen = set()
    while stack and len(ties) < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ("1'b0", "1'b1"):
            ties.add(current)
            continue
        source = design.driver.get(current)
        if not source:
            continue
        if source[0].kind == "tie":
            ties.add(source[0].name)
        elif source[0].kind == "logic":
            stack.extend(net for net in design.logic_inputs(source[0]) if net)
    return sorted(ties)


def buffer_trace(design, net, stuck):
    """Tie, buffers and inverters that hold a net at a value, or None."""
    trace = []
    current = net
    value = None
    for _ in range(10000):
        source = design.driver.get(current)
        if current in ("1'b0", "1'b1"):
            trace.append(("constant", current))
            value = int(current[-1])
            break
        if not source:
            return None
        instance = source[0]
        if instance.kind == "tie":
            trace.append((instance.name, current))
            value = design.types[instance.type].value
            break
        if instance.kind != "logic":
            return None
        cell = design.types[instance.type]
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = cell.evaluators[cell.outputs[0]]
        if (function(1, 0), function(1, 1)) not in ((0, 1), (1, 0)):
            return None
        trace.append((instance.name, current))
        source_net = instance.pins.get(cell.inputs[0])
        if not source_net:
            return None
        current = source_net[0]
    if value is None:
        return None
    trace.reverse()
    for name, _ in trace[1:]:
        cell = design.types[design.instances[name].type]
        if cell.evaluators[cell.outputs[0]](1, 0) == 1:
            value ^= 1
    return trace if value == stuck else None


def sink_kind(instance):
    if instance is None:
        return "pad"
    if instance.type.startswith("RM_IHPSG13_") or instance.type == "supply_supervisor":
        return "macro"
    if instance.type.startswith("sg13g2_IOPad"):
        return "pad"
    return "flop"


def blocked_cone(design, fault, fixed):
    """Forward cone with constant side inputs blocking, its sinks and its ends.

    Cells are taken in topological order, so every cone input of a cell is
    known to be in the cone before the cell is judged blocked or not.
    """
    instance, pin, stuck = fault
    net = instance.pins[pin][0]
    members = set()
    sinks = []
    ends = []
    queue = []

    def enter(current):
        if current in members:
            return
        members.add(current)
        readers = design.readers.get(current, [])
        if current in design.ports:
            sinks.append((None, None, current))
        elif not readers:
            ends.append(("unread", current, None))
        for reader, reader_pin in readers:
            if reader.kind == "diode":
                ends.append(("diode", reader, reader_pin))
            elif reader.kind == "box":
                sinks.append((reader, reader_pin, current))
            elif reader.kind == "logic":
                heapq.heappush(queue, (reader.order, reader.name))

    def judge(cell_instance, unknown):
        outputs = design.output_nets(cell_instance)
        if not outputs:
            ends.append(("open", cell_instance, None))
            return
        result = three_valued(design, cell_instance, fixed, unknown=unknown)
        for out_pin, out_net in outputs:
            if result[out_pin] is None:
                enter(out_net)
            else:
                ends.append(("blocked", cell_instance, out_pin))

    if design.direction(instance, pin) == "output":
        enter(net)
    elif instance.kind == "box":
        sinks.append((instance, pin, net))
        return [], sinks, ends
    else:
        judge(instance, {net})
    done = set()
    while queue:
        _, name = heapq.heappop(queue)
        if name in done:
            continue
        done.add(name)
        judge(design.instances[name], members)
    return sorted(members), sinks, ends

# ============================================================================
# Solver miter
# ============================================================================


def structural_region(design, fault):
    """Cone nets, sink nets and the good region of the miter."""
    instance, pin, stuck = fault
    net = instance.pins[pin][0]
    cone = set()
    frontier = []
    output_fault = design.direction(instance, pin) == "output"
    if output_fault:
        frontier.append(net)
    elif instance.kind == "logic":
        frontier.extend(out_net for _, out_net in design.output_nets(instance))
    while frontier:
        current = frontier.pop()
        if current in cone:
            continue
        cone.add(current)
        for reader, _ in design.readers.get(current, []):
            if reader.kind == "logic":
                frontier.extend(out_net for _, out_net in design.output_nets(reader))
    sinks = {current for current in cone if current in design.ports}
    for current in cone:
        for reader, _ in design.readers.get(current, []):
            if reader.kind == "box":
                sinks.add(current)
    faulty_cells = []
    for current in cone:
        source = design.driver.get(current)
        if source and source[0].kind == "logic" and not (output_fault and source[0] is instance):
            if source[0] not in faulty_cells:
                faulty_cells.append(source[0])
    if not output_fault and instance.kind == "logic" and instance not in faulty_cells:
        faulty_cells.append(instance)
    region = set(cone)
    stack = list(cone)
    for cell_instance in faulty_cells:
        stack.extend(current for current in design.logic_inputs(cell_instance) if current)
    if not output_fault and instance.kind == "box":
        stack.append(net)
    while stack:
        current = stack.pop()
        if current in region and current not in cone:
            continue
        region.add(current)
        if len(region) > REGION_CAP:
            return None
        source = design.driver.get(current)
        if source and source[0].kind == "logic":
            for input_net in design.logic_inputs(source[0]):
                if input_net and input_net not in region:
                    stack.append(input_net)
    return sorted(cone), sorted(sinks), sorted(region), faulty_cells


def gate_clauses(cell, instance, output_pin, pin_literal, output_literal):
    """One clause a row of the truth table over the cell's distinct variables."""
    symbols = [pin_literal(pin) for pin in cell.inputs]
    variables = sorted({symbol[1] for symbol in symbols if isinstance(symbol, tuple)})
    clauses = []
    function = cell.evaluators[output_pin]
    for row in range(1 << len(variables)):
        assignment = {variable: (row >> bit) & 1 for bit, variable in enumerate(variables)}
        arguments = [symbol if not isinstance(symbol, tuple) else assignment[symbol[1]] for symbol in symbols]
        value = function(1, *arguments)
        clause = [-variable if assignment[variable] else variable for variable in variables]
        clause.append(output_literal if value else -output_literal)
        clauses.append(clause)
    return clauses


def miter(design, fault, layout):
    instance, pin, stuck = fault
    cone, sinks, region, faulty_cells = layout
    net = instance.pins[pin][0]
    output_fault = design.direction(instance, pin) == "output"
    good = {current: index + 1 for index, current in enumerate(region)}
    faulty = {current: len(good) + index + 1 for index, current in enumerate(cone)}
    observe = {current: len(good) + len(faulty) + index + 1 for index, current in enumerate(sinks)}
    clauses = []

    # good machine
    for current in region:
        constant = design.constant_net(current)
        if constant is not None:
            clauses.append([good[current] if constant else -good[current]])
            continue
        source = design.driver.get(current)
        if not source or source[0].kind != "logic":
            continue
        driver, out_pin = source
        cell = design.types[driver.type]

        def literal(input_pin, driver=driver):
            nets = driver.pins.get(input_pin)
            return ("v", good[nets[0]]) if nets else ("v", None)
        if any(literal(input_pin)[1] is None for input_pin in cell.inputs):
            continue
        clauses.extend(gate_clauses(cell, driver, out_pin, literal, good[current]))

    # faulty machine
    if output_fault:
        clauses.append([faulty[net] if stuck else -faulty[net]])
    for cell_instance in faulty_cells:
        cell = design.types[cell_instance.type]

        def literal(input_pin, cell_instance=cell_instance):
            if cell_instance is instance and input_pin == pin:
                return stuck
            nets = cell_instance.pins.get(input_pin)
            if not nets:
                return ("v", None)
            return ("v", faulty.get(nets[0], good.get(nets[0])))
        if any(isinstance(literal(input_pin), tuple) and literal(input_pin)[1] is None for input_pin in cell.inputs):
            continue
        for out_pin, out_net in design.output_nets(cell_instance):
            clauses.extend(gate_clauses(cell, cell_instance, out_pin, literal, faulty[out_net]))

    # observation
    if not output_fault and instance.kind == "box":
        clauses.append([-good[net] if stuck else good[net]])
    else:
        for current in sinks:
            difference = observe[current]
            clauses.append([-difference, good[current], faulty[current]])
            clauses.append([-difference, -good[current], -faulty[current]])
        clauses.append([observe[current] for current in sinks])
    return len(good) + len(faulty) + len(observe), clauses


def solve(design, fault, layout, proof_path, work):
    variables, clauses = miter(design, fault, layout)
    cnf_path = proof_path[:-5] + ".cnf"
    with open(cnf_path, "w") as handle:
        handle.write(f"p cnf {variables} {len(clauses)}\n")
        for clause in clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
    result = subprocess.run([SOLVER, "-q", "--binary=false", "-t", str(SOLVER_TIME), cnf_path, proof_path],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    os.remove(cnf_path)
    if result.returncode == 20:
        return "unsat"
    if os.path.exists(proof_path):
        os.remove(proof_path)
    if result.returncode == 10:
        return "sat"
    return "unknown"

# ============================================================================
# Certificates
# ============================================================================


def end_text(end):
    what, item, pin = end
    if what == "unread":
        return f"end unread {item}"
    if what == "open":
        return f"end open {item.name}" + (f" {pin}" if pin else "")
    if what == "diode":
        return f"end diode {item.name}"
    return f"end blocked {item.name} {pin}"


def cone_certificate(design, fault_text, fault, cone, ends, fixed):
    lines = [f"certificate {fault_text}", "kind cone"]
    kinds = sorted({end[0] for end in ends})
    lines.append("reason " + {
        ("diode",): "load is only antenna diodes",
        ("unread",): "output drives no load",
        ("open",): "load is only open cell pins",
        ("blocked",): "every path blocked by constants",
    }.get(tuple(kinds), "cone ends at " + ", ".join(kinds)))
    lines.extend(f"net {current}" for current in sorted(cone))
    lines.extend(sorted(end_text(end) for end in ends))
    blocking = set()
    members = set(cone)
    for what, item, _ in ends:
        if what != "blocked":
            continue
        for current in design.logic_inputs(item):
            if current and current not in members and current in fixed:
                blocking.add(current)
    for current in sorted(blocking):
        lines.append(f"constant {current} {fixed[current]} ties {' '.join(tie_sources(design, current))}")
    lines.append("done")
    return lines


def constant_certificate(fault_text, trace):
    lines = [f"certificate {fault_text}", "kind constant", "reason site held at its stuck value by a tie cell"]
    lines.extend(f"trace {name} {net}" for name, net in trace)
    lines.append("done")
    return lines


def solver_certificate(fault_text, layout, proof_name):
    cone, sinks, region, _ = layout
    lines = [f"certificate {fault_text}", "kind solver", "reason no assignment reaches a sink (solver proof)",
             f"proof {proof_name}"]
    lines.extend(f"good {current}" for current in region)
    lines.extend(f"faulty {current}" for current in cone)
    lines.extend(f"observe {current}" for current in sinks)
    lines.append("done")
    return lines

# ============================================================================
# Run
# ============================================================================


def read_fault_list(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                faults.append(text)
    if not faults:
        raise SystemExit(f"{path}: no faults")
    return faults


def parse_fault(design, text):
    words = text.split()
    if len(words) != 2 or words[1] not in ("sa0", "sa1"):
        raise SystemExit(f"fault not understood: {text}")
    name, pin = words[0].rsplit("/", 1)
    instance = design.instances.get(name)
    if instance is None or not instance.pins.get(pin):
        raise SystemExit(f"{text}: no connected pin {pin} on {name}")
    return instance, pin, int(words[1][-1])


def prove(options):
    started = time.time()
    design = Design(options.netlist, options.liberty)
    faults = read_fault_list(options.faults)
    parsed = {text: parse_fault(design, text) for text in faults}
    fixed = constants(design)
    simulator = Simulator(design, SIM_WIDTH, SEED)
    loaded = time.time()

    verdicts = {}
    open_faults = list(faults)
    for _ in range(SIM_ROUNDS):
        simulator.good()
        remaining = []
        for text in open_faults:
            if simulator.detects(parsed[text]):
                verdicts[text] = ("testable", "simulation")
            else:
                remaining.append(text)
        open_faults = remaining
    simulated = time.time()

    os.makedirs(options.proofs, exist_ok=True)
    certificates = []
    sink_counts = {}
    solver_calls = 0
    for text in faults:
        fault = parsed[text]
        cone, sinks, ends = blocked_cone(design, fault, fixed)
        counts = defaultdict(int)
        for reader, _, _ in sinks:
            counts[sink_kind(reader)] += 1
        sink_counts[text] = counts
        if text in verdicts:
            continue
        instance, pin, stuck = fault
        trace = buffer_trace(design, instance.pins[pin][0], stuck)
        if trace is not None:
            verdicts[text] = ("untestable", "constant")
            certificates.append(constant_certificate(text, trace))
            continue
        if not sinks:
            verdicts[text] = ("untestable", "cone")
            certificates.append(cone_certificate(design, text, fault, cone, ends, fixed))
            continue
        layout = structural_region(design, fault)
        if layout is None:
            verdicts[text] = ("undecided", "region over the size limit")
            continue
        solver_calls += 1
        proof_name = f"proof_{solver_calls:05d}.drat"
        outcome = solve(design, fault, layout, os.path.join(options.proofs, proof_name), options.proofs)
        if outcome == "unsat":
            verdicts[text] = ("untestable", "solver")
            certificates.append(solver_certificate(text, layout, proof_name))
        elif outcome == "sat":
            verdicts[text] = ("testable", "solver")
        else:
            verdicts[text] = ("undecided", f"solver stopped after {SOLVER_TIME} s")
    finished = time.time()

    with open(options.certificates, "w") as handle:
        handle.write(f"# Generated by tests/production/untestable/prove.py from {options.faults}; do not edit.\n")
        handle.write(f"# netlist {options.netlist}\n")
        handle.write(f"untestable-certificates 1 proofs {os.path.relpath(options.proofs, os.path.dirname(os.path.abspath(options.certificates)))}\n")
        for lines in certificates:
            handle.write("\n".join(lines) + "\n")
    with open(options.verdicts, "w") as handle:
        handle.write(f"# Generated by tests/production/untestable/prove.py from {options.faults}; do not edit.\n")
        for text in faults:
            verdict, method = verdicts[text]
            counts = sink_counts[text]
            reach = " ".join(f"{kind}={counts.get(kind, 0)}" for kind in ("flop", "pad", "macro"))
            handle.write(f"{text} | {verdict} | {method} | {reach}\n")

    tally = defaultdict(int)
    for verdict, method in verdicts.values():
        tally[(verdict, method.split(" ")[0])] += 1
    print(f"prove: {len(faults)} faults of {options.faults}")
    for (verdict, method), count in sorted(tally.items()):
        print(f"  {verdict:<11} {method:<11} {count:>6}")
    print(f"  solver calls {solver_calls}")
    print(f"  time: load {loaded - started:.1f} s, simulation {simulated - loaded:.1f} s, "
          f"proofs {finished - simulated:.1f} s, total {finished - started:.1f} s")

    status = 0
    if options.detected:
        judged = read_detected(options.detected)
        wrong = [text for text in faults if text in judged and verdicts[text][0] == "untestable"]
        for text in wrong:
            print(f"PROVE FAIL: {text} is detected by the fault simulator but proved untestable")
        checked = sum(1 for text in faults if text in judged)
        if wrong:
            status = 1
        else:
            print(f"prove: none of the {checked} detected faults is called untestable")
    if options.expected:
        wanted = read_expected(options.faults)
        wrong = [text for text in faults if " ".join(verdicts[text]) != wanted[text]
                 and not (wanted[text] == "testable" and verdicts[text][0] == "testable")]
        for text in wrong:
            print(f"PROVE FAIL: {text} is {' '.join(verdicts[text])}, the case says {wanted[text]}")
        if wrong:
            status = 1
        else:
            print(f"prove: all {len(faults)} verdicts of the case as expected")
    undecided = [text for text, (verdict, _) in verdicts.items() if verdict == "undecided"]
    if undecided:
        print(f"prove: {len(undecided)} faults undecided, first {undecided[0]}; they stay testable")
    return status


def read_expected(path):
    """Verdicts written after each fault of a self-test case."""
    wanted = {}
    with open(path) as handle:
        for line in handle:
            if "#" not in line or not line.split("#", 1)[0].strip():
                continue
            text, note = (part.strip() for part in line.split("#", 1))
            if note != "testable" and note not in ("untestable constant", "untestable cone", "untestable solver"):
                raise SystemExit(f"{path}: verdict not understood for {text}")
            wanted[text] = note
    return wanted


def read_detected(paths):
    detected = set()
    for path in paths:
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if "fault" not in header or "detected" not in header:
                raise SystemExit(f"{path}: no fault and detected columns")
            fault_column = header.index("fault")
            detected_column = header.index("detected")
            for line in handle:
                fields = line.rstrip("\n").split(",")
                if fields[detected_column] == "1":
                    detected.add(fields[fault_column])
    if not detected:
        raise SystemExit("no detected faults in " + ", ".join(paths))
    return detected


def main():
    parser = argparse.ArgumentParser(description="Prove stuck-at faults untestable in one capture frame")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--certificates", required=True)
    parser.add_argument("--proofs", required=True)
    parser.add_argument("--verdicts", required=True)
    parser.add_argument("--detected", action="append", help="fault simulator results; a detected fault must not be proved")
    parser.add_argument("--expected", action="store_true", help="compare with the verdicts noted in the fault list")
    return prove(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
