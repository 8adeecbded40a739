#!/usr/bin/env python3
# ============================================================================
# hold_version.py      Netlist copy reading another netlist's version ties
# ============================================================================

import re
import sys

TIE = re.compile(r"sg13g2_tie(?:hi|lo)\s+\\u_core\.u_tap\.u_version(\d+)_(high|low)\s+"
                 r"\(\s*\.L_(?:HI|LO)\(\s*(\\\S+ |\w+)\s*\)\s*\);")
BITS = range(28, 32)


def net_pattern(net):
    name = re.escape(net.rstrip())
    return name + (r"(?= )" if net.startswith("\\") else r"\b")


def read_pins(text, net):
    pins = list(re.finditer(r"\.(\w+)\(\s*" + net_pattern(net) + r"\s*\)", text))
    declared = re.findall(r"^\s*wire\s+" + net_pattern(net) + r"\s*;", text, re.M)
    if len(re.findall(net_pattern(net), text)) != len(pins) + len(declared):
        sys.exit(f"{net.strip()} is used outside a pin connection")
    return [pin for pin in pins if pin.group(1) not in ("L_HI", "L_LO")]


def version_ties(path, text):
    ties = {}
    for match in TIE.finditer(text):
        bit, side, net = int(match.group(1)), match.group(2), match.group(3)
        ties.setdefault(bit, {})[side] = net
    read = {}
    for bit in BITS:
        pair = ties.get(bit, {})
        if set(pair) != {"high", "low"}:
            sys.exit(f"{path}: no tie pair for version bit {bit}")
        sides = [side for side in ("high", "low") if read_pins(text, pair[side])]
        if len(sides) != 1:
            sys.exit(f"{path}: version bit {bit} reads {len(sides)} ties of its pair")
        read[bit] = sides[0]
    return ties, read


def value(read):
    return sum(1 << (bit - BITS[0]) for bit in BITS if read[bit] == "high")


source, reference, target = sys.argv[1:]

with open(source) as netlist:
    text = netlist.read()
with open(reference) as netlist:
    reference_text = netlist.read()

ties, read = version_ties(source, text)
_, wanted = version_ties(reference, reference_text)
print(f"version of {source}: 0x{value(read):x}")
print(f"version of {reference}: 0x{value(wanted):x}")

# Readers of a differing bit move to the other tie of its pair
for bit in BITS:
    if read[bit] == wanted[bit]:
        continue
    old, new = ties[bit][read[bit]], ties[bit][wanted[bit]]
    pins = read_pins(text, old)
    for pin in reversed(pins):
        text = text[:pin.start()] + f".{pin.group(1)}({new})" + text[pin.end():]
    print(f"bit {bit}: {len(pins)} pin(s) moved from u_version{bit}_{read[bit]} "
          f"to u_version{bit}_{wanted[bit]}")

_, check = version_ties(target, text)
if check != wanted:
    sys.exit(f"{target}: version 0x{value(check):x} after rewiring")

with open(target, "w") as copy:
    copy.write(text)
