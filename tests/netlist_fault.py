#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py      Faulty netlist copies for the gate-level tests
# ============================================================================

import argparse
import re
import sys


def read_chain(chains_path, chain, kind="flop"):
    cells = {}
    with open(chains_path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 6 and fields[0] == str(chain) and fields[2] == kind:
                cells[int(fields[1])] = fields[3]
    if kind == "flop" and not cells:
        sys.exit(f"netlist_fault.py: chain {chain} has no flops in {chains_path}")
    return cells


# Flops carry escaped names, as in CELL \NAME (.PIN(NET), ...); the
# stitch's latches plain ones
def find_instance(netlist, name):
    if name.startswith("\\"):
        name = name[1:]
    exact = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(", re.MULTILINE)
    matches = list(exact.finditer(netlist))
    if not matches:
        register = re.compile(r"^\s*\S+\s+\\" + re.escape(name) + r"\$\S*\s+\(", re.MULTILINE)
        matches = list(register.finditer(netlist))
    if len(matches) != 1:
        sys.exit(f"netlist_fault.py: {len(matches)} instances match {name}")
    start = matches[0].start()
    end = netlist.index(");", start) + 2
    return start, end


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\((\s*(?:\\\S+\s|[^()\s]+)\s*)\)")


def pin_net(netlist, name, pin):
    start, end = find_instance(netlist, name)
    match = pin_pattern(pin).search(netlist, start, end)
    if match is None:
        sys.exit(f"netlist_fault.py: {name} has no pin {pin}")
    return match.group(1).strip()


# A tie that drives nothing may be written with an empty pin, or without it
def tie_net(netlist, name, pin):
    start, end = find_instance(netlist, name)
    if re.search(r"\." + pin + r"\(\s*\)", netlist[start:end]) or "." + pin + "(" not in netlist[start:end]:
        return ""
    return pin_net(netlist, name, pin)


def set_tie(netlist, name, pin, net):
    start, end = find_instance(netlist, name)
    block = netlist[start:end]
    if net.startswith("\\"):
        net += " "
    changed, count = re.subn(r"\." + pin + r"\((\s*(?:\\\S+\s|[^()\s]+)?\s*)\)", lambda match: f".{pin}({net})", block)
    if count == 0:
        changed, count = re.subn(r"\(\s*\)\s*;$", f"(.{pin}({net}));", block)
    if count != 1:
        sys.exit(f"netlist_fault.py: {name} has {count} pins {pin}")
    return netlist[:start] + changed + netlist[end:]


# An escaped name ends at white space, so one is kept before the bracket
def connect(netlist, name, pin, net):
    if net.startswith("\\"):
        net += " "
    start, end = find_instance(netlist, name)
    block, count = pin_pattern(pin).subn(lambda match: f".{pin}({net})", netlist[start:end])
    if count != 1:
        sys.exit(f"netlist_fault.py: {name} has {count} pins {pin}")
    return netlist[:start] + block + netlist[end:]


# One bit of a pin written as a concatenation, most significant bit first,
# or the whole of a one-bit pin
def tie_pin_bit(netlist, name, pin, bit, value):
    start, end = find_instance(netlist, name)
    block = netlist[start:end]
    match = re.search(r"\." + re.escape(pin) + r"\(\s*", block)
    if match is None:
        sys.exit(f"netlist_fault.py: {name} has no pin {pin}")
    if block[match.end()] != "{":
        if bit is not None and bit != 0:
            sys.exit(f"netlist_fault.py: {name} pin {pin} is not a bus")
        old_net = pin_net(netlist, name, pin)
        return connect(netlist, name, pin, f"1'b{value}"), old_net
    close = block.index("}", match.end())
    elements = re.findall(r"\\\S+\s|[^,{}\s]+", block[match.end() + 1:close])
    if any("'" in element and not element.startswith("1'") for element in elements):
        sys.exit(f"netlist_fault.py: {name} pin {pin} holds a constant wider than one bit")
    if bit is None or not 0 <= bit < len(elements):
        sys.exit(f"netlist_fault.py: {name} pin {pin} has bits 0 to {len(elements) - 1}")
    index = len(elements) - 1 - bit
    old_net = elements[index].strip()
    elements[index] = f"1'b{value}"
    joined = ", ".join(element if element.endswith(" ") or not element.startswith("\\") else element + " " for element in elements)
    block = block[:match.end()] + "{" + joined + block[close:]
    return netlist[:start] + block + netlist[end:], old_net


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one pin connection changed.")
    parser.add_argument("fault", choices=["broken-link", "cut-link", "skip-lockup", "no-reset", "moved-tie", "tied-pin"],
                        help="broken-link: a chain's flop takes the scan input of the flop before it, which is then "
                             "skipped; cut-link: its scan input is tied low; skip-lockup: the flop after a lockup "
                             "latch takes the latch's input; no-reset: a flop's reset is tied off; "
                             "moved-tie: an IDCODE version bit is taken from the other tie of its pair; "
                             "tied-pin: one bit of an instance's pin is tied to a constant")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chains.txt of the netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("--flop", help="instance or register bit name, for no-reset")
    parser.add_argument("--bit", type=int, default=29, help="IDCODE version bit, 28 to 31, for moved-tie")
    parser.add_argument("--instance", help="instance, for tied-pin")
    parser.add_argument("--pin", help="pin or bus bit such as A_ADDR[3], for tied-pin")
    parser.add_argument("--value", type=int, choices=[0, 1], default=0, help="constant, for tied-pin")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = source.read()

    # Scan links
    if arguments.fault in ("broken-link", "cut-link"):
        if arguments.chains is None:
            sys.exit("netlist_fault.py: --chains is needed")
        flops = read_chain(arguments.chains, arguments.chain)
        position = arguments.position
        if position not in flops or position - 1 not in flops:
            sys.exit(f"netlist_fault.py: chain {arguments.chain} has no flops at {position - 1} and {position}")
        target = flops[position]
        old_net = pin_net(netlist, target, "SCD")
        if arguments.fault == "broken-link":
            new_net = pin_net(netlist, flops[position - 1], "SCD")
            note = f"skips flop {position - 1}"
        else:
            new_net = "1'b0"
            note = "tied low"
        netlist = connect(netlist, target, "SCD", new_net)
        print(f"{arguments.fault}: chain {arguments.chain} flop {position} {target}")
        print(f"{arguments.fault}: SCD {old_net} -> {new_net}, {note}")

    # Lockup latch bypassed
    elif arguments.fault == "skip-lockup":
        if arguments.chains is None:
            sys.exit("netlist_fault.py: --chains is needed")
        latches = read_chain(arguments.chains, arguments.chain, "lockup")
        flops = read_chain(arguments.chains, arguments.chain)
        position = arguments.position
        if position not in latches or position + 1 not in flops:
            sys.exit(f"netlist_fault.py: chain {arguments.chain} has no lockup latch at {position} before a flop")
        latch = latches[position]
        target = flops[position + 1]
        old_net = pin_net(netlist, target, "SCD")
        new_net = pin_net(netlist, latch, "D")
        netlist = connect(netlist, target, "SCD", new_net)
        print(f"skip-lockup: chain {arguments.chain} lockup {position} {latch}, flop {position + 1} {target}")
        print(f"skip-lockup: SCD {old_net} -> {new_net}, the latch's input")

    # Version tie, as the metal change of the integration notes makes it
    elif arguments.fault == "moved-tie":
        high = f"u_core.u_tap.u_version{arguments.bit}_high"
        low = f"u_core.u_tap.u_version{arguments.bit}_low"
        high_net = tie_net(netlist, high, "L_HI")
        low_net = tie_net(netlist, low, "L_LO")
        netlist = set_tie(netlist, high, "L_HI", low_net)
        netlist = set_tie(netlist, low, "L_LO", high_net)
        print(f"moved-tie: bit {arguments.bit} {high} L_HI {high_net or '(open)'} -> {low_net or '(open)'}")
        print(f"moved-tie: bit {arguments.bit} {low} L_LO {low_net or '(open)'} -> {high_net or '(open)'}")

    # Pin tied to a constant
    elif arguments.fault == "tied-pin":
        if arguments.instance is None or arguments.pin is None:
            sys.exit("netlist_fault.py: --instance and --pin are needed")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", arguments.pin)
        if match is None:
            sys.exit(f"netlist_fault.py: pin {arguments.pin} is not NAME or NAME[BIT]")
        pin, bit = match.group(1), match.group(2)
        netlist, old_net = tie_pin_bit(netlist, arguments.instance, pin, None if bit is None else int(bit), arguments.value)
        print(f"tied-pin: {arguments.instance} {arguments.pin} {old_net} -> 1'b{arguments.value}")

    # Flop reset
    else:
        if arguments.flop is None:
            sys.exit("netlist_fault.py: --flop is needed")
        old_net = pin_net(netlist, arguments.flop, "RESET_B")
        netlist = connect(netlist, arguments.flop, "RESET_B", "1'b1")
        print(f"no-reset: {arguments.flop} RESET_B {old_net} -> 1'b1")

    with open(arguments.output, "w") as target_file:
        target_file.write(netlist)


if __name__ == "__main__":
    main()
