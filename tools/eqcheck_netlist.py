#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py      Copy of a flat netlist for eqcheck
# ============================================================================

import re
import sys

source, target, *removed = sys.argv[1:]

with open(source) as netlist:
    text = netlist.read()

# Bond pads, and pad fillers, corners and supply pads with no pin connected,
# carry no logic. eqcheck would take them for boxes that the reference lacks.
physical = re.compile(r"^[ \t]*(bondpad_\w+[ \t][^;]*|\w+[ \t]+\S+[ \t]*\(\s*\));[ \t]*\n", re.M)
text = physical.sub("", text)

# Removed outputs stay behind as wires that nothing reads
header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in removed:
    declaration = re.compile(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)};)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if port not in ports or count != 1:
        sys.exit(f"{source}: no output {port}")

with open(target, "w") as copy:
    copy.write(text)
