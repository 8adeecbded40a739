#!/usr/bin/env python3
# ============================================================================
# directed.py      Directed macro sequences and their comparison
# ============================================================================

import argparse
import sys

INPUTS = (["clk", "scan_en", "bist_en", "address_unknown", "data_unknown", "mask_unknown",
           "a_men", "a_wen", "a_ren", "a_address[0]", "a_address[1]"]
          + [f"a_data[{bit}]" for bit in range(4)]
          + ["a_byte[0]", "a_byte[1]", "b_men", "b_wen", "b_ren", "b_address[0]", "b_address[1]"]
          + [f"b_data[{bit}]" for bit in range(4)]
          + ["b_byte"])
OUTPUTS = [f"{bus}[{bit}]" for bus in ("qa", "qb", "qs") for bit in range(4)]

PERIOD      = 40
STROBE      = 8
CLOCK_RISE  = 10
INPUT_SWING = 20
CLOCK_FALL  = 30

# Rule that each case's unknown claims depend on, for the planted stand-ins
PLANTED_CASE = {
    "address":     "address",
    "data":        "data",
    "collision":   "collision",
    "bist-enable": "bist",
    "shift":       "shift",
}

# ============================================================================
# Operations
# ============================================================================


def idle(**extra):
    operation = dict.fromkeys(INPUTS, 0)
    operation.update(extra)
    return operation


def merge(*operations):
    result = idle()
    for operation in operations:
        for name, value in operation.items():
            if value:
                result[name] = value
    return result


def write(port, address, data, byte=None, read=False):
    operation = {f"{port}_men": 1, f"{port}_wen": 1, f"{port}_ren": int(read)}
    for bit in range(2):
        operation[f"{port}_address[{bit}]"] = (address >> bit) & 1
    for bit in range(4):
        operation[f"{port}_data[{bit}]"] = (data >> bit) & 1
    if port == "a":
        byte = byte or (1, 1)
        operation["a_byte[0]"], operation["a_byte[1]"] = byte
    else:
        operation["b_byte"] = 1
    return merge(operation)


def read(port, address):
    operation = {f"{port}_men": 1, f"{port}_ren": 1}
    for bit in range(2):
        operation[f"{port}_address[{bit}]"] = (address >> bit) & 1
    return merge(operation)


def load():
    return idle(scan_en=1)


def word(value):
    """Claim of four known bits, bit 0 first."""
    return "".join(str((value >> bit) & 1) for bit in range(4))

# ============================================================================
# Cases
# ============================================================================

# Each step is an operation and the claims on the read data that it
# returns, by output bus. A claim string gives bit 0 first: 0 or 1 for a
# known value, X where the stand-in must read unknown, - for no claim.
CASES = [
    ("defined", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (read("a", 1), {"qa": word(0xA), "qs": word(0xA)}),
        (read("b", 1), {"qb": word(0xA)}),
    ]),
    ("address", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (merge(write("a", 0, 0x5), idle(address_unknown=1)), {}),
        (read("a", 1), {"qa": "XXXX", "qs": "XXXX"}),
        (read("b", 1), {"qb": "XXXX"}),
        (write("a", 3, 0x6), {}),
        (read("a", 3), {"qa": word(0x6), "qs": word(0x6)}),
    ]),
    ("data", [
        (load(), {}),
        (write("a", 2, 0x0), {}),
        (merge(write("a", 2, 0xF), idle(data_unknown=1)), {}),
        (read("a", 2), {"qa": "X111", "qs": "X111"}),
        (write("a", 2, 0x0), {}),
        (merge(write("a", 2, 0xF, byte=(1, 0)), idle(mask_unknown=1)), {}),
        (read("a", 2), {"qa": "1X00", "qs": "1X00"}),
    ]),
    ("collision", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (merge(write("a", 2, 0x9), read("b", 1)), {"qb": word(0xA)}),
        (merge(write("a", 1, 0x5), read("b", 1)), {"qb": "XXXX"}),
        (read("b", 1), {"qb": word(0x5)}),
        (merge(write("a", 3, 0x3), write("b", 3, 0xC)), {}),
        (read("a", 3), {"qa": "XXXX"}),
    ]),
    ("bist", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (idle(bist_en=1), {}),
        (idle(), {}),
        (read("a", 1), {"qa": "XXXX", "qs": "XXXX"}),
        (idle(), {}),
        (write("a", 1, 0x6), {}),
        (read("a", 1), {"qa": word(0x6), "qs": word(0x6)}),
    ]),
    ("masked", [
        (load(), {}),
        (write("a", 0, 0x0), {}),
        (write("a", 0, 0xF, byte=(1, 0)), {}),
        (read("a", 0), {"qa": word(0x3), "qs": word(0x3)}),
        (write("a", 2, 0xF, byte=(0, 1)), {}),
        (read("a", 2), {"qa": "XX11", "qs": "XX11"}),
    ]),
    ("address-pair", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (write("a", 3, 0x5), {}),
        (read("a", 1), {"qa": word(0xA), "qs": word(0xA)}),
        (read("a", 3), {"qa": word(0x5), "qs": word(0x5)}),
        (read("b", 1), {"qb": word(0xA)}),
    ]),
    ("shift", [
        (load(), {}),
        (write("a", 1, 0xA), {}),
        (load(), {}),
        (idle(), {}),
        (read("a", 1), {"qa": "XXXX", "qs": "XXXX"}),
    ]),
]

# ============================================================================
# Program, vectors and claims
# ============================================================================


def drive_text(operation, clock):
    values = dict(operation)
    values["clk"] = clock
    return "".join(str(values[name]) for name in INPUTS)


def write_sequences(options):
    """An operation set at 20 ns of line n runs at the edge of line n+1 and
    its read data is strobed at 8 ns of line n+2."""
    lines = []
    claims = []
    for name, steps in CASES:
        lines.append(("segment", name))
        first = len([line for line in lines if line[0] == "V"])
        for step, (operation, claim) in enumerate(steps):
            lines.append(("V", drive_text(operation, 1)))
            for bus, values in claim.items():
                for bit, value in enumerate(values):
                    if value != "-":
                        claims.append((name, first + step + 2, f"{bus}[{bit}]", value))
        lines.append(("V", drive_text(idle(), 1)))
        lines.append(("V", drive_text(idle(), 1)))
    strobe = "S" * len(OUTPUTS)

    with open(options.program, "w") as handle:
        handle.write("pvec 1\n# Generated by tests/production/macro/directed.py\n")
        handle.write("signals\ninput  " + " ".join(INPUTS) + "\noutput " + " ".join(OUTPUTS) + "\nend\n")
        handle.write(f"timing capture {PERIOD}\n  pulse clk {CLOCK_RISE} {CLOCK_FALL}\n")
        handle.write("  nrz " + " ".join(INPUTS[1:]) + f" {INPUT_SWING}\n  strobe {STROBE}\nend\n")
        for line in lines:
            if line[0] == "segment":
                handle.write(f"segment {line[1]} standin\n")
            else:
                handle.write(f"V capture {line[1]} {strobe}\n")

    with open(options.vectors, "w") as handle:
        handle.write("# Generated by tests/production/macro/directed.py, one line a cycle\n")
        for line in lines:
            if line[0] == "V":
                handle.write(line[1] + "\n")

    with open(options.claims, "w") as handle:
        handle.write("# Generated by tests/production/macro/directed.py\n")
        handle.write(f"# {'case':<14} {'cycle':>6} {'output':<8} claim\n")
        for name, cycle, output, value in claims:
            handle.write(f"{name:<16} {cycle:>6} {output:<8} {value}\n")
    print(f"directed: {len(CASES)} cases, {sum(1 for line in lines if line[0] == 'V')} cycles, "
          f"{len(claims)} claims")

# ============================================================================
# Comparison
# ============================================================================


def read_completed(path):
    """Segment and expect string of every V line of the completed program."""
    outputs = None
    segment = None
    cycles = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#")[0].split()
            if not words:
                continue
            if words[0] == "output":
                outputs = words[1:]
            elif words[0] == "segment":
                segment = words[1]
            elif words[0] == "V":
                if len(words) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed line")
                cycles.append((segment, words[3]))
            elif words[0] == "R":
                raise SystemExit(f"{path}:{number}: repeated cycle in a directed program")
    if outputs != OUTPUTS:
        raise SystemExit(f"{path}: outputs differ from the directed netlist's")
    if any("S" in expects for _, expects in cycles):
        raise SystemExit(f"{path}: strobe marks left, not a completed program")
    return cycles


def read_kit(path, count):
    values = []
    finished = None
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if len(words) == 3 and words[0] == "strobe":
                if int(words[1]) != len(values) or len(words[2]) != len(OUTPUTS):
                    raise SystemExit(f"{path}: strobe line out of order: {text.strip()}")
                values.append(words[2].upper())
            elif len(words) == 3 and words[:2] == ["DIRECTED", "DONE"]:
                finished = int(words[2])
    if finished is None:
        raise SystemExit(f"{path}: the bench did not finish")
    if finished != count or len(values) != count:
        raise SystemExit(f"{path}: {len(values)} strobes for {count} cycles")
    return values


def read_claims(path):
    claims = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4 or words[3] not in ("0", "1", "X"):
                raise SystemExit(f"{path}:{number}: unparsed line")
            claims.append((words[0], int(words[1]), words[2], words[3]))
    if not claims:
        raise SystemExit(f"{path}: no claims")
    return claims


def compare(options):
    cycles = read_completed(options.completed)
    kit = read_kit(options.kit, len(cycles))
    claims = read_claims(options.claims)
    letter = {"L": "0", "H": "1", "X": "X"}

    problems = []
    known = {}
    agreed = {}
    for cycle, ((segment, expects), model) in enumerate(zip(cycles, kit)):
        for column, output in enumerate(OUTPUTS):
            standin = letter[expects[column]]
            if standin == "X":
                continue
            known[segment] = known.get(segment, 0) + 1
            if model[column] != standin:
                problems.append(f"disagreement  case {segment}  cycle {cycle}  {output}  "
                                f"stand-in {standin}  kit model {model[column]}")
            else:
                agreed[segment] = agreed.get(segment, 0) + 1

    held = {}
    for segment, cycle, output, claim in claims:
        if cycle >= len(cycles) or cycles[cycle][0] != segment:
            raise SystemExit(f"{options.claims}: cycle {cycle} does not lie in case {segment}")
        standin = letter[cycles[cycle][1][OUTPUTS.index(output)]]
        if standin == claim:
            held[segment] = held.get(segment, 0) + 1
        elif claim == "X":
            problems.append(f"unknown claim broken  case {segment}  cycle {cycle}  {output}  stand-in {standin}")
        else:
            problems.append(f"known claim broken  case {segment}  cycle {cycle}  {output}  "
                            f"stand-in {standin}  claim {claim}")

    print(f"{'case':<14} {'known':>6} {'agreed':>7} {'claims':>7} {'held':>5}")
    for name, _ in CASES:
        count = sum(1 for claim in claims if claim[0] == name)
        print(f"{name:<14} {known.get(name, 0):>6} {agreed.get(name, 0):>7} {count:>7} {held.get(name, 0):>5}")
    for problem in problems:
        print(problem)

    if options.planted:
        case = PLANTED_CASE[options.planted]
        refused = [problem for problem in problems if problem.startswith(f"unknown claim broken  case {case} ")]
        if refused:
            print(f"MACRO DIRECTED PLANTED PASS: the stand-in without the {options.planted} rule "
                  f"keeps a word in case {case} and is refused")
            return 0
        print(f"MACRO DIRECTED PLANTED FAIL: the stand-in without the {options.planted} rule "
              f"passes case {case}")
        return 1
    if problems:
        print(f"MACRO DIRECTED FAIL: {len(problems)} problems")
        return 1
    print(f"MACRO DIRECTED PASS: {sum(known.values())} known stand-in bits agree with the kit model, "
          f"{len(claims)} claims hold in {len(CASES)} cases")
    return 0

# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--program", required=True)
    writer.add_argument("--vectors", required=True)
    writer.add_argument("--claims", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("--completed", required=True)
    checker.add_argument("--kit", required=True)
    checker.add_argument("--claims", required=True)
    checker.add_argument("--planted", choices=sorted(PLANTED_CASE))
    options = parser.parse_args()
    if options.command == "write":
        write_sequences(options)
        return 0
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
