#!/usr/bin/env python3
# ============================================================================
# plant.py      Planted testable faults for the certificate checker
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prove


def read_blocks(path):
    blocks = []
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("certificate "):
            current = [line.split(" ", 1)[1], []]
        elif line == "done" and current:
            blocks.append(current)
            current = None
        elif current:
            current[1].append(line)
    return blocks


def first_block(blocks, kind, test=lambda body: True):
    for fault, body in blocks:
        if f"kind {kind}" in body and test(body):
            return fault, body
    raise SystemExit(f"plant: no {kind} certificate to plant on")


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance)
    statement = re.search(r"(^\s*\w+\s+" + name + r"\s*\()(.*?)(\);)", text, re.S | re.M)
    if not statement:
        raise SystemExit(f"plant: no instance {instance}")
    written = net if re.fullmatch(r"\w+", net) else "\\" + net + " "
    body, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({written})", statement.group(2))
    if count != 1:
        raise SystemExit(f"plant: no pin {pin} on {instance}")
    return text[:statement.start(2)] + body + text[statement.end(2):]


def pick_flop(design, avoid):
    """A scan flop whose data net keeps other loads after the pin moves."""
    for name in sorted(design.instances):
        instance = design.instances[name]
        if not instance.type.startswith("sg13g2_sdfrbpq"):
            continue
        net = instance.pins["D"][0]
        if net in avoid or len(design.readers.get(net, [])) < 2 or name in avoid:
            continue
        avoid.add(name)
        return name
    raise SystemExit("plant: no flop to reconnect")


def netlist(options):
    design = prove.Design(options.netlist, options.liberty)
    blocks = read_blocks(options.certificates)
    listed = {line.split()[1] for _, body in blocks for line in body if len(line.split()) > 1}
    text = open(options.netlist).read()
    planted = []

    # antenna-only net drives a flop
    avoid = set(listed)
    fault, body = first_block(blocks, "cone", lambda body: "reason load is only antenna diodes" in body)
    net = next(line.split(" ", 1)[1] for line in body if line.startswith("net "))
    flop = pick_flop(design, avoid)
    text = rewire(text, flop, "D", net)
    planted.append((fault, f"{flop}/D now reads {net}"))

    # tie chain cut open at its first inverter
    fault, body = first_block(blocks, "constant", lambda body: sum(line.startswith("trace ") for line in body) > 1)
    trace = [line.split()[1:] for line in body if line.startswith("trace ")]
    first = design.instances[trace[1][0]]
    cell = design.types[first.type]
    live = design.instances[pick_flop(design, avoid)].pins["Q"][0]
    text = rewire(text, first.name, cell.inputs[0], live)
    planted.append((fault, f"{first.name}/{cell.inputs[0]} now reads {live} instead of the tie"))

    # redundant site's cell output observed by a flop
    fault, body = first_block(blocks, "solver")
    instance, pin, _ = prove.parse_fault(design, fault)
    site = instance.pins[pin][0] if design.direction(instance, pin) == "output" else design.output_nets(instance)[0][1]
    flop = pick_flop(design, avoid)
    text = rewire(text, flop, "D", site)
    planted.append((fault, f"{flop}/D now reads {site}"))

    with open(options.out, "w") as handle:
        handle.write(text)
    write_lists(options, planted)
    return 0


def certificates(options):
    design = prove.Design(options.netlist, options.liberty)
    blocks = read_blocks(options.certificates)
    detected = sorted(prove.read_detected(options.detected))
    os.makedirs(options.proofs, exist_ok=True)
    lines = [f"# Planted by tests/production/untestable/plant.py; every certificate here must be refused.",
             f"untestable-certificates 1 proofs {os.path.relpath(options.proofs, os.path.dirname(os.path.abspath(options.out)))}"]
    planted = []
    chosen = iter(fault for fault in detected if prove.parse_fault(design, fault)[0].kind == "logic")

    # a real trace under the name of a detected fault
    fault = next(chosen)
    _, body = first_block(blocks, "constant")
    lines += [f"certificate {fault}"] + body + ["done"]
    planted.append((fault, "tie trace of another fault"))

    # a cone that leaves out every load
    fault = next(chosen)
    instance, pin, stuck = prove.parse_fault(design, fault)
    net = instance.pins[pin][0]
    lines += [f"certificate {fault}", "kind cone", "reason load is only antenna diodes", f"net {net}",
              f"end unread {net}", "done"]
    planted.append((fault, "cone without its loads"))

    # a solver proof of a miter that lost its sinks
    fault = next(chosen)
    parsed = prove.parse_fault(design, fault)
    layout = prove.structural_region(design, parsed)
    variables, clauses = prove.miter(design, parsed, layout)
    clauses[-1] = []
    formula = os.path.join(options.proofs, "cut.cnf")
    with open(formula, "w") as handle:
        handle.write(f"p cnf {variables} {len(clauses)}\n")
        handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
    proof = os.path.join(options.proofs, "cut.drat")
    result = subprocess.run([prove.SOLVER, "-q", "--binary=false", formula, proof], stdout=subprocess.DEVNULL)
    if result.returncode != 20:
        raise SystemExit("plant: the cut miter is not unsatisfiable")
    lines += prove.solver_certificate(fault, layout, "cut.drat")
    planted.append((fault, "solver proof of a miter without its sinks"))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_lists(options, planted)
    return 0


def write_lists(options, planted):
    with open(options.expect, "w") as handle:
        handle.write("".join(f"{fault}  # {how}\n" for fault, how in planted))
    with open(options.detected_out, "w") as handle:
        handle.write("fault,detected\n" + "".join(f"{fault},1\n" for fault, _ in planted))
    for fault, how in planted:
        print(f"planted {fault}: {how}")


def main():
    parser = argparse.ArgumentParser(description="Plant testable faults that the checker must refuse")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("netlist", "certificates"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--liberty", action="append", required=True)
        command.add_argument("--certificates", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--expect", required=True, help="faults whose certificates must be refused")
        command.add_argument("--detected-out", required=True, help="the same faults as simulator results")
        if name == "certificates":
            command.add_argument("--detected", action="append", required=True)
            command.add_argument("--proofs", required=True)
    options = parser.parse_args()
    return netlist(options) if options.command == "netlist" else certificates(options)


if __name__ == "__main__":
    sys.exit(main())
