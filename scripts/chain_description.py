#!/usr/bin/env python3
# ============================================================================
# chain_description.py      Scan chains of the final netlist for the tester
# ============================================================================

import argparse
import re
import sys

CHAINS = 8
SCAN_IN = "in_port[{}]"
SCAN_OUT = "out_port[{}]"
SCAN_OUT_MUX = "u_core.u_scan_port_mux.scan_out_mux_{}"
SCAN_CLOCKS = ("clk", "spi_sck")

# Cells that the scan data and the clocks pass on their way: input pin,
# output pin and whether the cell inverts
BUFFERS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
    "sg13g2_lgcp_": ("CLK", "GCLK", False),
    "sg13g2_slgcp_": ("CLK", "GCLK", False),
    "sg13g2_IOPadIn": ("pad", "p2c", False),
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP_GATES = {"GATE": "high", "GATE_N": "low"}

HEADER = """\
# chimes_chip scan chains, written by scripts/chain_description.py from
# the final netlist and checked against the layout flow's chain list.
#
# Records, one a line, with fields parted by blanks. '#' starts a comment.
# The records stand in the order in which they apply.
#
#   set PIN VALUE
#       Drive PIN to VALUE (0 or 1) and hold it until another set names it.
#   clock PIN PERIOD_NS
#       PIN runs as a clock of this period, rising at the start of each
#       cycle, from here on. Every clock record of the file runs in phase.
#   tck TMS TDI STATE
#       One TCK cycle of 50 ns or more, asynchronous to the clocks. TMS and
#       TDI are set while TCK is low, then TCK rises and falls. STATE is the
#       TAP controller's state after the rising edge.
#   wait CYCLES
#       CYCLES cycles of the clocks with every pin held.
#   mode NAME PIN VALUE
#       The scan operation NAME (shift or capture) holds PIN at VALUE.
#   chain CHAIN SCAN_IN SCAN_OUT CELLS FLOPS LOCKUPS LENGTH
#       One chain: its pins, its cells (flops and lockup latches) and its
#       LENGTH in shift cycles.
#   cell CHAIN POSITION BIT KIND INSTANCE CLOCK EDGE
#       One cell of a chain. POSITION counts from 0 at the scan input. For a
#       flop, EDGE is the edge of the port CLOCK at which it takes its data
#       (rise or fall). For a lockup latch, EDGE is the level of CLOCK at
#       which it is transparent (high or low). INSTANCE is the flat name of
#       the netlist.
#
# BIT runs from 1 at the scan input to LENGTH at the scan output, and
# LENGTH equals FLOPS: the n-th flop from the scan input has BIT n, and a
# lockup latch has the BIT of the flop before it. After a load of LENGTH
# shift cycles, a cell holds the value that stood on SCAN_IN in shift cycle
# LENGTH - BIT + 1, counted from 1. In shift cycle K of an unload, counted
# from 0 before the first one, SCAN_OUT shows the captured value of the
# flop whose BIT is LENGTH - K. SCAN_IN changes after the rising edge of
# clk, and SCAN_OUT is strobed before the next rising edge.
"""


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Master and pin connections of every cell instance."""
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for part in text.split(";"):
        match = statement.match(part)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in connection.findall(body) if net.strip()}
        instances[plain(name)] = (master, pins)
    if not instances:
        sys.exit(f"chain_description.py: no cells in {path}")
    return instances


def buffer_of(master):
    for prefix, pins in BUFFERS.items():
        if master.startswith(prefix):
            return pins
    return None


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("sg13g2_IOPadIn") and pin == "p2c"):
                    self.drivers[net] = (name, pin)

    def source(self, net):
        """The first cell behind buffers and inverters, its pin, and whether an odd
        number of inverters lies between."""
        inverted = False
        for _ in range(256):
            if net not in self.drivers:
                return None, None, inverted, net
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            through = buffer_of(master)
            if through is None or master.startswith("sg13g2_IOPadIn"):
                return name, pin, inverted, net
            net = pins[through[0]]
            inverted ^= through[2]
        sys.exit(f"chain_description.py: no end behind net {net}")

    def clock_of(self, net):
        """Source port of a clock net and whether it arrives inverted."""
        inverted = False
        for _ in range(256):
            name, pin, flipped, net = self.source(net)
            inverted ^= flipped
            if name is None:
                return None, inverted
            master, pins = self.instances[name]
            if master.startswith("sg13g2_IOPadIn"):
                return pins["pad"], inverted
            through = buffer_of(master)
            if through is None:
                return None, inverted
            net = pins[through[0]]
            inverted ^= through[2]
        return None, inverted


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    instances = netlist.instances
    pads = {}
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_IOPadIn"):
            pads[pins.get("pad")] = name

    # Each scan element and the element that feeds it
    follower = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master):
            data_pin = "SCD"
        elif name.startswith("scan_lockup_") and any(pin in pins for pin in LOCKUP_GATES):
            data_pin = "D"
        else:
            continue
        source, _, inverted, _ = netlist.source(pins[data_pin])
        if source is None or inverted:
            sys.exit(f"chain_description.py: {name} takes no plain scan data")
        if source in follower:
            sys.exit(f"chain_description.py: {source} feeds both {follower[source]} and {name}")
        follower[source] = name

    chains = []
    for chain in range(CHAINS):
        scan_in = SCAN_IN.format(chain)
        mux = SCAN_OUT_MUX.format(chain)
        if scan_in not in pads or mux not in instances:
            sys.exit(f"chain_description.py: chain {chain} has no {scan_in} pad or {mux}")
        end, _, inverted, _ = netlist.source(instances[mux][1]["A1"])
        if inverted:
            sys.exit(f"chain_description.py: chain {chain} ends inverted")

        cells = []
        here = pads[scan_in]
        while here != end:
            if here not in follower:
                sys.exit(f"chain_description.py: chain {chain} stops at {here}")
            here = follower[here]
            master, pins = instances[here]
            if SCAN_FLOP.match(master):
                clock, inverted = netlist.clock_of(pins["CLK"])
                cells.append(("flop", here, clock, "fall" if inverted else "rise"))
            else:
                gate = next(pin for pin in LOCKUP_GATES if pin in pins)
                clock, inverted = netlist.clock_of(pins[gate])
                level = LOCKUP_GATES[gate]
                if inverted:
                    level = "low" if level == "high" else "high"
                cells.append(("lockup", here, clock, level))
            if clock not in SCAN_CLOCKS:
                sys.exit(f"chain_description.py: {here} is clocked from {clock}")
            if len(cells) > len(follower):
                sys.exit(f"chain_description.py: chain {chain} loops")
        chains.append((scan_in, SCAN_OUT.format(chain), cells))
    return chains


def next_edge(time, edge):
    """The first edge of this kind after a time in half periods, with rising
    edges at even counts."""
    parity = 0 if edge == "rise" else 1
    return time + 1 + ((time + 1) % 2 != parity)


def bits(chain, cells):
    """Shift cycle of each cell. The scan input is driven just after count 0,
    and a flop takes its bit at its next edge. A lockup latch passes the bit
    at once if it is open after the bit arrives, else when it opens."""
    time = 0
    flops = 0
    result = []
    for kind, name, _, edge in cells:
        if kind == "lockup":
            open_after = "high" if time % 2 == 0 else "low"
            if edge != open_after:
                time = next_edge(time, "fall" if edge == "low" else "rise")
            result.append(max(flops, 1))
            continue
        time = next_edge(time, edge)
        flops += 1
        if (time + 1) // 2 != flops:
            sys.exit(f"chain_description.py: chain {chain} flop {flops} ({name}) takes its bit in shift cycle {(time + 1) // 2}")
        result.append(flops)
    if not flops or time != 2 * flops:
        sys.exit(f"chain_description.py: chain {chain} does not end on a rising-edge flop")
    if cells[0][0] == "lockup":
        sys.exit(f"chain_description.py: chain {chain} starts on a lockup latch")
    return result


# ----------------------------------------------------------------------------
# Flow's list
# ----------------------------------------------------------------------------

def read_flow_list(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit() and fields[2] in ("flop", "lockup"):
            cells.setdefault(int(fields[0]), []).append(fields[2:])
    return cells


def compare(chains, flow_cells):
    failures = []
    for chain, (_, _, cells) in enumerate(chains):
        listed = flow_cells.get(chain, [])
        if len(listed) != len(cells):
            failures.append(f"chain {chain}: {len(cells)} cells in the netlist, {len(listed)} in the flow's list")
            continue
        for position, (cell, entry) in enumerate(zip(cells, listed)):
            kind, name, clock, edge = cell
            if entry[0] != kind or entry[1] != name or entry[2] != clock or entry[3:4] != [edge]:
                failures.append(f"chain {chain} position {position}: netlist {kind} {name} {clock} {edge}, flow's list {' '.join(entry)}")
                break
    return failures


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

SETUP = """\
# ----------------------------------------------------------------------------
# Test-mode setup
# ----------------------------------------------------------------------------

# Scan clocks, which run from here on
clock clk 40.0
clock spi_sck 40.0

# Chip and TAP reset
set scan_en 0
set spi_cs_n 1
set rst_n 0
set trst_n 0
set tck 0
set tms 1
set tdi 0
tck 1 0 Test-Logic-Reset
tck 1 0 Test-Logic-Reset
tck 1 0 Test-Logic-Reset
tck 1 0 Test-Logic-Reset
tck 1 0 Test-Logic-Reset
set trst_n 1
wait 4
set rst_n 1

# Instruction SCAN_MODE (0x8), shifted least significant bit first. The
# TAP sets test_mode at the falling edge of TCK in Update-IR.
tck 0 0 Run-Test/Idle
tck 1 0 Select-DR-Scan
tck 1 0 Select-IR-Scan
tck 0 0 Capture-IR
tck 0 0 Shift-IR
tck 0 0 Shift-IR
tck 0 0 Shift-IR
tck 0 0 Shift-IR
tck 1 1 Exit1-IR
tck 1 0 Update-IR
tck 0 0 Run-Test/Idle

# Test mode holds while TCK stays stopped in Run-Test/Idle. rst_n drives
# the flops' asynchronous resets in test mode and stays high.
set tms 0
mode shift scan_en 1
mode capture scan_en 0
"""


def write(path, chains, chain_bits):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        out.write(SETUP + "\n")
        out.write("# ----------------------------------------------------------------------------\n")
        out.write("# Chains\n")
        out.write("# ----------------------------------------------------------------------------\n\n")
        for chain, (scan_in, scan_out, cells) in enumerate(chains):
            flops = sum(1 for cell in cells if cell[0] == "flop")
            out.write(f"chain {chain} {scan_in} {scan_out} {len(cells)} {flops} {len(cells) - flops} {chain_bits[chain][-1]}\n")
        for chain, (_, _, cells) in enumerate(chains):
            out.write(f"\n# Chain {chain}\n")
            for position, ((kind, name, clock, edge), bit) in enumerate(zip(cells, chain_bits[chain])):
                out.write(f"cell {chain} {position} {bit} {kind} {name} {clock} {edge}\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the final netlist for the tester")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flow-list", required=True, help="the layout flow's chains.txt")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist))
    chains = trace_chains(netlist)
    failures = compare(chains, read_flow_list(arguments.flow_list))
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit("chain_description.py: the netlist's chains differ from the flow's list")

    chain_bits = [bits(chain, cells) for chain, (_, _, cells) in enumerate(chains)]
    write(arguments.output, chains, chain_bits)
    for chain, (scan_in, scan_out, cells) in enumerate(chains):
        flops = sum(1 for cell in cells if cell[0] == "flop")
        print(f"chain {chain}  {scan_in} to {scan_out}  {flops} flops  {len(cells) - flops} lockups  {chain_bits[chain][-1]} shift cycles")


if __name__ == "__main__":
    main()
