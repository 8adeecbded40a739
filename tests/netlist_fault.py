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


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one pin connection changed.")
    parser.add_argument("fault", choices=["broken-link", "cut-link", "skip-lockup", "no-reset", "moved-tie"],
                        help="broken-link: a chain's flop takes the scan input of the flop before it, which is then "
                             "skipped; cut-link: its scan input is tied low; skip-lockup: the flop after a lockup "
                             "latch takes the latch's input; no-reset: a flop's reset is tied off; "
                             "moved-tie: an IDCODE version bit is taken from the other tie of its pair")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chains.txt of the netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("--flop", help="instance or register bit name, for no-reset")
    parser.add_argument("--bit", type=int, default=29, help="IDCODE version bit, 28 to 31, for moved-tie")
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
