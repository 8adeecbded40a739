#!/usr/bin/env python3
# ============================================================================
# generate.py      Production test program for Chimes-TMR
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rv32e


# ============================================================================
# Pins and timing sets
# ============================================================================

INPUTS = (["clk", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "tck", "tms", "tdi", "trst_n", "scan_en"]
          + [f"in_port[{bit}]" for bit in range(16)])
OUTPUTS = (["tdo", "spi_miso", "fault_n", "in_clk", "out_clk", "out_valid"]
           + [f"out_port[{bit}]" for bit in range(16)])

CHAINS     = 8
SCAN_INS   = [f"in_port[{chain}]" for chain in range(CHAINS)]
SCAN_OUTS  = [f"out_port[{chain}]" for chain in range(CHAINS)]
FREE_INPUTS = ["spi_cs_n", "spi_mosi"] + [f"in_port[{bit}]" for bit in range(8, 16)]

# The core period is 1000/117.5 ns, written to the picosecond below it, so
# that clk rises at 2.0 ns and the strobe lies half a nanosecond before.
CORE_PERIOD = "8.510638"

# scan_en changes 5 ns after the clocks rise, ahead of the other inputs,
# because its tree takes over 10 ns at the slow corner to reach the SPI
# slave's falling-edge flops, which capture at 30 ns.
TIMINGS = {
    "tap":  {"period": "100", "pulse": {"tck": ("25", "75")}, "nrz": {}, "strobe": "20"},
    "scan": {"period": "40", "pulse": {"clk": ("10", "30"), "spi_sck": ("10", "30")},
             "nrz": {name: "15" if name == "scan_en" else "20" for name in INPUTS if name not in ("clk", "spi_sck")},
             "strobe": "8"},
    "core": {"period": CORE_PERIOD, "pulse": {"clk": ("2.0", "6.255")}, "nrz": {}, "strobe": "1.5"},
}

TAP_PERIOD_NS  = 100.0
SCAN_PERIOD_NS = 40.0
CORE_PERIOD_NS = 1000.0 / 117.5

# ============================================================================
# TAP codes and expected values
# ============================================================================

IR_CAPTURE       = 0b0101
IR_IDCODE        = 0x1
IR_SCAN_MODE     = 0x8
IR_BIST_RUN      = 0x9
IR_BIST_STATUS   = 0xA
IDCODE_FIELDS    = 0x0CE31001
BIST_PASS_ALL    = 0xFFF

# ============================================================================
# Pseudo-random generator
# ============================================================================


class Xorshift64Star:
    """Marsaglia's xorshift64 with the multiplier of Vigna's xorshift64*.

    Every draw takes the top bits of the product, whose low bits are the
    weaker ones. Written out here so that no library version can change a
    pattern.
    """

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = seed & self.MASK
        if self.state == 0:
            raise ValueError("xorshift64* needs a nonzero seed")

    def next64(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & self.MASK
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & self.MASK

    def bit(self):
        return self.next64() >> 63

    def below(self, limit):
        return (self.next64() >> 32) % limit


CAPTURE_SEED = 0x43484D45_13000001
RESET_SEED   = 0x43484D45_13000002
VOTER_SEED   = 0x43484D45_13000003

# ============================================================================
# Chain description
# ============================================================================


class Cell:
    def __init__(self, chain, position, kind, instance, clock, edge):
        self.chain    = chain
        self.position = position
        self.kind     = kind
        self.instance = instance
        self.clock    = clock
        self.edge     = edge


class Chain:
    def __init__(self, index, scan_in, scan_out, flops, lockups):
        self.index    = index
        self.scan_in  = scan_in
        self.scan_out = scan_out
        self.flops    = flops
        self.lockups  = lockups
        self.cells    = []


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 7:
                index = int(words[1])
                chains[index] = Chain(index, words[2], words[3], int(words[4]), int(words[5]))
            elif len(words) == 6 and words[2] in ("flop", "lockup"):
                chain = chains.get(int(words[0]))
                if chain is None:
                    raise SystemExit(f"{path}:{number}: cell of an undeclared chain")
                cell = Cell(int(words[0]), int(words[1]), words[2], words[3], words[4], words[5])
                if cell.position != len(chain.cells):
                    raise SystemExit(f"{path}:{number}: position {cell.position} out of order")
                if (cell.kind, cell.edge) not in (("flop", "rise"), ("flop", "fall"), ("lockup", "high"), ("lockup", "low")):
                    raise SystemExit(f"{path}:{number}: unknown cell kind {cell.kind} {cell.edge}")
                chain.cells.append(cell)
            else:
                raise SystemExit(f"{path}:{number}: unparsed line")

    if sorted(chains) != list(range(len(chains))) or not chains:
        raise SystemExit(f"{path}: chains are not numbered 0 to n-1")
    for chain in chains.values():
        flops   = sum(1 for cell in chain.cells if cell.kind == "flop")
        lockups = len(chain.cells) - flops
        if (flops, lockups) != (chain.flops, chain.lockups):
            raise SystemExit(f"{path}: chain {chain.index} lists {flops} flops and {lockups} lockups, "
                             f"its header {chain.flops} and {chain.lockups}")
        if chain.cells[-1].kind != "flop":
            raise SystemExit(f"{path}: chain {chain.index} ends on a latch")
        if chain.scan_in != SCAN_INS[chain.index] or chain.scan_out != SCAN_OUTS[chain.index]:
            raise SystemExit(f"{path}: chain {chain.index} uses {chain.scan_in} and {chain.scan_out}")
    return [chains[index] for index in range(len(chains))]

# ============================================================================
# Shift model
# ============================================================================

# Every cell holds a label: ("in", cycle) for the scan input driven in that
# cycle of a load, ("cap", position) for the value the flop itself captured
# or was reset to, or None for a value the pattern does not know. The chains
# are followed through exactly the cycles that the program applies, with the
# events in the order the scan timing set gives them.


class ScanCycle:
    def __init__(self, clocks, scan_en, scan_in=None, reset=False):
        self.clocks  = clocks
        self.scan_en = scan_en
        self.scan_in = scan_in
        self.reset   = reset


def scan_events():
    timing = TIMINGS["scan"]
    if timing["pulse"].get("clk") != timing["pulse"].get("spi_sck"):
        raise SystemExit("the shift model needs clk and spi_sck to pulse together")
    rise, fall = timing["pulse"]["clk"]
    marks = [(float(timing["strobe"]), "strobe"), (float(rise), "rise"), (float(fall), "fall")]
    drives = sorted({float(timing["nrz"].get(name, "0")) for name in INPUTS if name not in timing["pulse"]})
    if len({sum(at > mark for mark, kind in marks) for at in drives}) != 1:
        raise SystemExit("the shift model needs every scan input to change between the same two events")
    return [kind for at, kind in sorted(marks + [(drives[0], "drive")])]


class ChainModel:
    def __init__(self, chain, scan_en):
        self.chain   = chain
        self.labels  = [None] * len(chain.cells)
        self.scan_en = scan_en
        self.scan_in = None
        self.high    = False
        self.loaded  = {}
        self.captures = [0] * len(chain.cells)

    def edge(self, rising):
        cells  = self.chain.cells
        before = list(self.labels)
        for index, cell in enumerate(cells):
            if cell.kind == "flop" and (cell.edge == "rise") == rising:
                if self.scan_en:
                    self.labels[index] = before[index - 1] if index else self.scan_in
                else:
                    self.loaded.setdefault(index, before[index])
                    self.labels[index] = ("cap", index)
                    self.captures[index] += 1
        self.high = rising
        self.follow()

    def follow(self):
        for index, cell in enumerate(self.chain.cells):
            if cell.kind == "lockup" and (cell.edge == "high") == self.high:
                self.labels[index] = self.labels[index - 1]

    def run(self, cycles, events):
        strobed = []
        for cycle in cycles:
            for event in events:
                if event == "strobe":
                    strobed.append(self.labels[-1])
                elif event == "drive":
                    self.scan_en = cycle.scan_en
                    self.scan_in = cycle.scan_in
                    if cycle.reset:
                        for index, cell in enumerate(self.chain.cells):
                            if cell.kind == "flop":
                                self.loaded.setdefault(index, self.labels[index])
                                self.labels[index] = ("cap", index)
                        self.follow()
                elif cycle.clocks:
                    self.edge(event == "rise")
        return strobed


RESET_LOW_CYCLES = 6
MAX_CAPTURES     = 8

# An input driven in a scan cycle is seen by that cycle's falling edge and
# the next cycle's rising edge. A capture with k edges therefore takes k + 1
# cycles. The first drives scan_en low, so its rise ends the load and its
# fall captures the falling-edge flops. Each further cycle with scan_en low
# captures the rising-edge flops at its rise and the falling-edge flops
# again at its fall. The last raises scan_en, so its rise is the last
# capture of the rising-edge flops and its fall is the first shift of the
# falling-edge ones.


def capture_steps(captures):
    return [ScanCycle(True, 0)] * captures + [ScanCycle(True, 1)]


def capture_kind(captures):
    return "capture" if captures == 1 else f"capture{captures}"


PATTERN_STEPS = {
    "capture": capture_steps(1),
    "reset":   [ScanCycle(False, 1), ScanCycle(False, 1, reset=True)]
               + [ScanCycle(False, 1)] * (RESET_LOW_CYCLES - 1) + [ScanCycle(False, 1)] * 2,
}


class ShiftPlan:
    """Which load cycle fills each flop, and which unload cycle shows it.

    Worked out per pattern kind by following every chain through a load,
    the kind's capture or reset cycles and an unload.
    """

    def __init__(self, chains, captures=(1,)):
        self.chains = chains
        self.events = scan_events()
        for chain in chains:
            if chain.cells[0].kind != "flop":
                raise SystemExit(f"chain {chain.index} starts with a latch")

        # capture kinds
        self.steps = {"capture": PATTERN_STEPS["capture"]}
        for count in sorted(set(captures) - {1}):
            if not 1 < count <= MAX_CAPTURES:
                raise SystemExit(f"{count} capture edges, at most {MAX_CAPTURES} are planned")
            self.steps[capture_kind(count)] = capture_steps(count)
        self.steps["reset"] = PATTERN_STEPS["reset"]
        self.edges = {kind: sum(1 for step in steps if step.clocks and not step.scan_en)
                      for kind, steps in self.steps.items()}

        longest = max(len(chain.cells) for chain in chains) + 8
        self.cycles = {}
        for kind, steps in self.steps.items():
            self.cycles[kind] = 0
            for chain in chains:
                load, unload = self.trace(chain, longest, steps)
                if len(load) != chain.flops:
                    raise SystemExit(f"chain {chain.index}: {chain.flops - len(load)} flops never load")
                self.cycles[kind] = max(self.cycles[kind], longest - min(load.values()),
                                        max(cycle for cycle, position in enumerate(unload) if position is not None) + 1)

        self.flops  = [[index for index, cell in enumerate(chain.cells) if cell.kind == "flop"] for chain in chains]
        self.load   = {}
        self.unload = {}
        for kind, steps in self.steps.items():
            self.load[kind], self.unload[kind] = [], []
            for chain in chains:
                load, unload = self.trace(chain, self.cycles[kind], steps, kind)
                shown = {position for position in unload if position is not None}
                if len(load) != chain.flops or len(shown) != chain.flops:
                    raise SystemExit(f"chain {chain.index}: the {kind} plan misses flops")
                self.load[kind].append(load)
                self.unload[kind].append(unload)

        # One load overlaps the unload of the pattern before, whatever its
        # number of capture edges, so every capture kind must shift alike.
        for kind in self.steps:
            if kind.startswith("capture") and (self.cycles[kind], self.load[kind], self.unload[kind]) != \
                    (self.cycles["capture"], self.load["capture"], self.unload["capture"]):
                raise SystemExit(f"the {kind} patterns shift differently from single-capture ones")

    def captures(self, kind):
        return self.edges[kind] if kind.startswith("capture") else 0

    def trace(self, chain, cycles, steps, kind=None):
        model = ChainModel(chain, 1)
        model.run([ScanCycle(True, 1, ("in", cycle)) for cycle in range(cycles)] + steps, self.events)
        if kind and kind.startswith("capture"):
            edges = self.edges[kind]
            wrong = [chain.cells[index].instance for index in self.flops_of(chain)
                     if model.captures[index] != edges]
            if wrong:
                raise SystemExit(f"chain {chain.index}: {wrong[0]} does not capture {edges} times in a {kind} pattern")
        load = {index: label[1] for index, label in model.loaded.items() if label and label[0] == "in"}
        strobed = model.run([ScanCycle(True, 1, ("out", cycle)) for cycle in range(cycles)], self.events)
        unload = [label[1] if label and label[0] == "cap" else None for label in strobed]
        return load, unload

    @staticmethod
    def flops_of(chain):
        return [index for index, cell in enumerate(chain.cells) if cell.kind == "flop"]

    def flush_expected(self, chain_index, bits_driven, cycles):
        """Scan-out value in each cycle of a flush that follows the TAP entry."""
        model = ChainModel(self.chains[chain_index], 0)
        strobed = model.run([ScanCycle(True, 1, ("in", cycle)) for cycle in range(cycles)], self.events)
        return [bits_driven[label[1]] if label and label[0] == "in" else None for label in strobed]

# ============================================================================
# Program
# ============================================================================


class Program:
    """Cycles of the program, and the drive state carried between them."""

    def __init__(self):
        self.lines   = []
        self.drives  = {name: "0" for name in INPUTS}
        self.cycles  = {}
        self.time_ns = {}
        self.part    = None

    def segment(self, name, mode):
        self.part = name
        self.cycles.setdefault(name, 0)
        self.time_ns.setdefault(name, 0.0)
        self.lines.append(("segment", name, mode))

    def pattern(self, number):
        self.lines.append(("pattern", number))

    def comment(self, text):
        self.lines.append(("comment", text))

    def cycle(self, timing, expects=None, count=1, **changes):
        for key, value in changes.items():
            self.set(key, value)
        drives = "".join(self.drives[name] for name in INPUTS)
        expects = expects or {}
        unknown = set(expects) - set(OUTPUTS)
        if unknown:
            raise ValueError(f"not an output: {sorted(unknown)}")
        expect_text = "".join(expects.get(name, "X") for name in OUTPUTS)
        if count > 1:
            if set(expect_text) != {"X"}:
                raise ValueError("a repeated cycle can't strobe")
            self.lines.append(("R", count, timing, drives, expect_text))
        else:
            self.lines.append(("V", timing, drives, expect_text))
        self.cycles[self.part] += count
        self.time_ns[self.part] += count * {"tap": TAP_PERIOD_NS, "scan": SCAN_PERIOD_NS, "core": CORE_PERIOD_NS}[timing]

    def set(self, name, value):
        if name not in self.drives:
            raise ValueError(f"not an input: {name}")
        self.drives[name] = str(int(value))

    def drive(self, **values):
        for name, value in values.items():
            self.set(name, value)

    def drive_pin(self, name, value):
        self.set(name, value)

    # ------------------------------------------------------------------------
    # Writing
    # ------------------------------------------------------------------------

    def write(self, path, title):
        with open(path, "w") as handle:
            write_pvec(handle, TIMINGS, self.lines, title)


def write_pvec(handle, timings, lines, title):
    handle.write(f"# {title}\n")
    handle.write("# Generated by tests/production/generate.py; do not edit.\n")
    handle.write("pvec 1\n")
    handle.write("signals\n")
    handle.write("input  " + " ".join(INPUTS) + "\n")
    handle.write("output " + " ".join(OUTPUTS) + "\n")
    handle.write("end\n")
    for name, timing in timings.items():
        handle.write(f"timing {name} {timing['period']}\n")
        for signal, (rise, fall) in timing["pulse"].items():
            handle.write(f"  pulse {signal} {rise} {fall}\n")
        by_time = {}
        for signal, at in timing.get("nrz", {}).items():
            by_time.setdefault(at, []).append(signal)
        for at, signals in by_time.items():
            handle.write(f"  nrz {' '.join(signals)} {at}\n")
        handle.write(f"  strobe {timing['strobe']}\n")
        handle.write("end\n")
    for line in lines:
        kind = line[0]
        if kind == "segment":
            handle.write(f"segment {line[1]} {line[2]}\n")
        elif kind == "pattern":
            handle.write(f"pattern {line[1]}\n")
        elif kind == "comment":
            handle.write(f"# {line[1]}\n")
        elif kind == "V":
            handle.write(f"V {line[1]} {line[2]} {line[3]}\n")
        elif kind == "R":
            handle.write(f"R {line[1]} {line[2]} {line[3]} {line[4]}\n")

def read_pvec(path):
    """Signals, timing sets and lines of a .pvec file."""
    lines    = []
    timings  = {}
    inputs   = outputs = None
    timing   = None
    section  = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if section == "signals":
                if words[0] == "input":
                    inputs = words[1:]
                elif words[0] == "output":
                    outputs = words[1:]
                elif words == ["end"]:
                    section = None
                else:
                    raise SystemExit(f"{where}: unparsed signal line")
                continue
            if section == "timing":
                if words[0] == "pulse" and len(words) >= 4:
                    for signal in words[1:-2]:
                        timing["pulse"][signal] = (words[-2], words[-1])
                elif words[0] == "nrz" and len(words) >= 3:
                    for signal in words[1:-1]:
                        timing["nrz"][signal] = words[-1]
                elif words[0] == "strobe" and len(words) == 2:
                    timing["strobe"] = words[1]
                elif words == ["end"]:
                    section = None
                else:
                    raise SystemExit(f"{where}: unparsed timing line")
                continue
            if words == ["pvec", "1"]:
                continue
            if words == ["signals"]:
                section = "signals"
            elif words[0] == "timing" and len(words) == 3:
                timing = {"period": words[2], "pulse": {}, "nrz": {}, "strobe": None}
                timings[words[1]] = timing
                section = "timing"
            elif words[0] == "segment" and len(words) in (2, 3):
                lines.append(("segment", words[1], words[2] if len(words) == 3 else "model"))
            elif words[0] == "pattern" and len(words) == 2:
                lines.append(("pattern", int(words[1])))
            elif words[0] == "V" and len(words) == 4:
                lines.append(("V", words[1], words[2], words[3]))
            elif words[0] == "R" and len(words) == 5:
                lines.append(("R", int(words[1]), words[2], words[3], words[4]))
            else:
                raise SystemExit(f"{where}: unparsed line")
    if inputs is None or outputs is None:
        raise SystemExit(f"{path}: no signals section")
    for line in lines:
        if line[0] in ("V", "R"):
            drives, expects = line[-2], line[-1]
            if len(drives) != len(inputs) or len(expects) != len(outputs):
                raise SystemExit(f"{path}: a vector's width differs from the signal lists")
            if line[-3] not in timings:
                raise SystemExit(f"{path}: unknown timing set {line[-3]}")
    return inputs, outputs, timings, lines


def write_views(completed, chains, stil_path, pvec_path, macro_fed=None, summary=None):
    import stil_view

    inputs, outputs, timings, lines = read_pvec(completed)
    if inputs != INPUTS or outputs != OUTPUTS:
        raise SystemExit(f"{completed}: signals differ from the chip's pins")
    marks = sum(line[-1].count("S") for line in lines if line[0] in ("V", "R"))
    if marks:
        raise SystemExit(f"{completed}: {marks} strobe marks left, not a completed program")

    # The masks are the good run's own unknown bits, so a macro-fed flop's
    # bit is compared wherever the stand-in kept the word it was read from
    if summary:
        counts = mask_counts(lines, outputs, chains, read_macro_fed(macro_fed) if macro_fed else None)
        with open(summary, "w") as handle:
            for label, value in counts:
                handle.write(f"{label:<52} {value:>10}\n")
    with open(pvec_path, "w") as handle:
        write_pvec(handle, timings, lines, "Chimes-TMR production test program, simulation vectors")
    captures = {number: edges for number, edges, unload in capture_part(lines, chains)[1]}
    stil_view.write_stil(stil_path, os.path.basename(completed), inputs, outputs, timings, lines, chains,
                         shift_template(), captures)


# ============================================================================
# TAP sequences
# ============================================================================


class Tap:
    """TAP moves in the tap timing set, tms and tdi set before tck rises.

    tdo changes on tck's falling edge, so the bit shifted out in a cycle is
    the one strobed at 20 ns of the same cycle.
    """

    def __init__(self, program, timing="tap", slow_factor=1):
        self.program = program
        self.timing  = timing
        self.slow    = slow_factor

    def clock(self, tms, tdi=0, expect_tdo=None):
        expects = {"tdo": expect_tdo} if expect_tdo else None
        if self.timing == "tap":
            self.program.cycle("tap", expects, tms=tms, tdi=tdi, tck=1)
            return
        # tck as data in the core timing set: low half, then high half, the
        # strobe of tdo in the last low cycle before the rise
        for index in range(self.slow):
            last_low = index == self.slow - 1
            self.program.cycle(self.timing, expects if last_low else None, tms=tms, tdi=tdi, tck=0)
        for index in range(self.slow):
            self.program.cycle(self.timing, tck=1)
        self.program.set("tck", 0)

    def reset_by_tms(self):
        for _ in range(5):
            self.clock(1)

    def idle(self, count=1):
        for _ in range(count):
            self.clock(0)

    def shift_ir(self, code, check_capture=True):
        self.clock(1)
        self.clock(1)
        self.clock(0)
        self.clock(0)
        for bit in range(4):
            expect = ("H" if (IR_CAPTURE >> bit) & 1 else "L") if check_capture else None
            self.clock(1 if bit == 3 else 0, (code >> bit) & 1, expect)
        self.clock(1)
        self.clock(0)

    def shift_dr(self, length, value=0, expected=None):
        self.clock(1)
        self.clock(0)
        self.clock(0)
        for bit in range(length):
            expect = None
            if expected is not None:
                expect = "H" if (expected >> bit) & 1 else "L"
            self.clock(1 if bit == length - 1 else 0, (value >> bit) & 1, expect)
        self.clock(1)
        self.clock(0)

# ============================================================================
# Entry and flush
# ============================================================================


def entry(program):
    """Power-on, TAP reset, SCAN_MODE and Run-Test/Idle."""
    program.segment("entry", "standin")
    tap = Tap(program)

    # supervisor reset
    program.drive(rst_n=0, trst_n=0, tms=1, spi_cs_n=1, scan_en=0)
    for _ in range(3):
        program.cycle("tap", tck=0)

    # TAP reset
    for _ in range(5):
        tap.clock(1)
    program.drive(trst_n=1, rst_n=1)
    tap.idle(2)

    tap.shift_ir(IR_SCAN_MODE)
    tap.idle(1)
    program.cycle("tap", tck=0)


SHIFT_DRIVES = {"clk": 1, "rst_n": 1, "spi_sck": 1, "spi_cs_n": 1, "spi_mosi": 0, "tck": 0, "tms": 0,
                "tdi": 0, "trst_n": 1, "scan_en": 1}
SHIFT_DRIVES.update({f"in_port[{bit}]": 0 for bit in range(8, 16)})


def shift_template():
    return "".join(str(SHIFT_DRIVES.get(name, 0)) for name in INPUTS)


def scan_drives(program, scan_en):
    for name, value in SHIFT_DRIVES.items():
        program.drive_pin(name, value)
    program.set("scan_en", scan_en)


def flush(program, plan):
    """0011 through every chain, long enough to fill and read each one."""
    program.segment("flush", "standin")
    scan_drives(program, 1)
    cycles = 2 * max(plan.cycles.values())
    bits = [(cycle >> 1) & 1 for cycle in range(cycles)]
    expected = [plan.flush_expected(chain.index, bits, cycles) for chain in plan.chains]
    program.comment("load chain data 0011 repeated")
    for cycle in range(cycles):
        for chain in plan.chains:
            program.drive_pin(SCAN_INS[chain.index], bits[cycle])
        expects = {}
        for chain in plan.chains:
            value = expected[chain.index][cycle]
            if value is not None:
                expects[SCAN_OUTS[chain.index]] = "H" if value else "L"
        program.cycle("scan", expects, clk=1, spi_sck=1)

# ============================================================================
# Scan patterns
# ============================================================================


class ScanPattern:
    """Bits for every flop, the free inputs of each capture cycle, and how to capture.

    A capture pattern with k edges holds k + 1 sets of free inputs. The
    last set is driven with scan_en high, after the last rise.
    """

    def __init__(self, kind, cells, inputs=None, note=""):
        self.cells  = cells
        self.inputs = inputs or []
        self.note   = note
        self.kind   = capture_kind(len(self.inputs) - 1) if self.inputs else kind


def shift_inputs():
    return {name: SHIFT_DRIVES[name] for name in FREE_INPUTS}


def single_capture(free):
    return [free, shift_inputs()]


def random_fill(plan, generator):
    cells = []
    for chain in plan.chains:
        cells.append({index: generator.bit() for index in plan.flops[chain.index]})
    return cells


def load_unload(program, plan, load_cells, load_kind, unload_kind):
    """One overlapped shift: load this pattern, unload the previous one."""
    scan_drives(program, 1)
    program.comment("load chain data")
    cycles = plan.cycles[load_kind or unload_kind]
    if load_kind and unload_kind and plan.cycles[unload_kind] != cycles:
        raise SystemExit(f"a {load_kind} load can't unload a {unload_kind} pattern")
    driven = [[0] * cycles for _ in plan.chains]
    if load_cells is not None:
        for chain in plan.chains:
            for index, cycle in plan.load[load_kind][chain.index].items():
                driven[chain.index][cycle] = load_cells[chain.index][index]
    for cycle in range(cycles):
        expects = {}
        for chain in plan.chains:
            program.drive_pin(SCAN_INS[chain.index], driven[chain.index][cycle])
            if unload_kind and plan.unload[unload_kind][chain.index][cycle] is not None:
                expects[SCAN_OUTS[chain.index]] = "S"
        program.cycle("scan", expects, clk=1, spi_sck=1)


CAPTURE_STROBED = [name for name in OUTPUTS if name != "tdo"]


def capture(program, pattern):
    strobes = {name: "S" for name in CAPTURE_STROBED}
    last    = len(pattern.inputs) - 1
    for number, inputs in enumerate(pattern.inputs):
        if number == last:
            scan_drives(program, 1)
        else:
            program.set("scan_en", 0)
        for chain in range(CHAINS):
            program.drive_pin(SCAN_INS[chain], 0)
        for name, value in inputs.items():
            program.drive_pin(name, value)
        program.cycle("scan", strobes if number else None, clk=1, spi_sck=1)


def scan_section(program, plan, name, patterns, first_number):
    if not patterns:
        return
    program.segment(name, "standin")
    previous = None
    for number, pattern in enumerate(patterns, first_number):
        program.pattern(number)
        if pattern.note:
            program.comment(pattern.note)
        load_unload(program, plan, pattern.cells, pattern.kind, previous)
        if pattern.inputs:
            capture(program, pattern)
        else:
            reset_step(program, pattern)
        previous = pattern.kind
    program.comment("unload of the last pattern")
    load_unload(program, plan, None, None, previous)


def capture_patterns(plan, count, generator):
    patterns = []
    for _ in range(count):
        free = {name: generator.bit() for name in FREE_INPUTS}
        patterns.append(ScanPattern("capture", random_fill(plan, generator), single_capture(free)))
    return patterns

# ============================================================================
# Test generator patterns
# ============================================================================

PATTERN_FORMAT = "atpg-patterns 1"
EXPORT_SEED    = 0x43484D45_14000001


def parse_count(word, where, what, low=0, high=None):
    if not word.isdigit():
        raise SystemExit(f"{where}: {what} '{word}' is not a number")
    value = int(word)
    if value < low or (high is not None and value > high):
        limit = f"from {low} to {high}" if high is not None else f"at least {low}"
        raise SystemExit(f"{where}: {what} {value} out of range, expected {limit}")
    return value


class PatternReader:
    """State of one pattern between its pattern and end lines."""

    def __init__(self, number, captures, targets, where):
        self.number   = number
        self.captures = captures
        self.targets  = targets
        self.where    = where
        self.cells    = {}
        self.inputs   = {}

    def load(self, words, chains, where):
        if len(words) != 3:
            raise SystemExit(f"{where}: a load line needs a chain and its bits")
        index = parse_count(words[1], where, "chain", 0, len(chains) - 1)
        if index in self.cells:
            raise SystemExit(f"{where}: chain {index} loaded twice in pattern {self.number}")
        chain = chains[index]
        bits = words[2]
        if len(bits) != len(chain.cells):
            raise SystemExit(f"{where}: {len(bits)} positions for chain {index}, which has {len(chain.cells)}")
        cells = {}
        for position, (cell, character) in enumerate(zip(chain.cells, bits)):
            if cell.kind == "flop":
                if character not in "01":
                    raise SystemExit(f"{where}: position {position} of chain {index} is a flop without a bit "
                                     f"({cell.instance})")
                cells[position] = int(character)
            elif character != "-":
                raise SystemExit(f"{where}: position {position} of chain {index} is a lockup latch, "
                                 f"'{character}' given for it")
        self.cells[index] = cells

    def drive(self, words, where):
        if len(words) < 2:
            raise SystemExit(f"{where}: an inputs line needs a cycle")
        cycle = parse_count(words[1], where, "capture cycle", 1)
        if cycle > self.captures + 1:
            raise SystemExit(f"{where}: inputs of cycle {cycle}, pattern {self.number} has {self.captures} "
                             f"capture edges and {self.captures + 1} capture cycles")
        if cycle in self.inputs:
            raise SystemExit(f"{where}: inputs of cycle {cycle} given twice")
        values = {}
        for word in words[2:]:
            name, equals, value = word.partition("=")
            if not equals or value not in ("0", "1"):
                raise SystemExit(f"{where}: '{word}' is not name=0 or name=1")
            if name not in FREE_INPUTS:
                raise SystemExit(f"{where}: {name} is not a free input in capture")
            if name in values:
                raise SystemExit(f"{where}: {name} given twice")
            values[name] = int(value)
        missing = [name for name in FREE_INPUTS if name not in values]
        if missing:
            raise SystemExit(f"{where}: cycle {cycle} leaves {len(missing)} free inputs without a value, "
                             f"first {missing[0]}")
        self.inputs[cycle] = {name: values[name] for name in FREE_INPUTS}

    def finish(self, chains, where):
        missing = [chain.index for chain in chains if chain.index not in self.cells]
        if missing:
            raise SystemExit(f"{where}: pattern {self.number} loads no bits into chain {missing[0]}")
        missing = [cycle for cycle in range(1, self.captures + 2) if cycle not in self.inputs]
        if missing:
            raise SystemExit(f"{where}: pattern {self.number} has {self.captures} capture edges and no inputs line "
                             f"for capture cycle {missing[0]}")
        note = (f"test generator pattern {self.number}: {self.captures} capture "
                f"edge{'s' if self.captures > 1 else ''}, {self.targets} targets")
        return ScanPattern("capture", [self.cells[chain.index] for chain in chains],
                           [self.inputs[cycle] for cycle in range(1, self.captures + 2)], note=note)


def read_atpg_patterns(path, chains):
    """Capture patterns of the test generator, every line checked."""
    patterns = []
    numbers  = set()
    version  = False
    lengths  = None
    current  = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if not version:
                if " ".join(words) != PATTERN_FORMAT:
                    raise SystemExit(f"{where}: expected '{PATTERN_FORMAT}' before anything else")
                version = True
            elif words[0] == "chains" and lengths is None and current is None:
                lengths = [parse_count(word, where, "chain length", 1) for word in words[2:]]
                if len(words) < 2 or parse_count(words[1], where, "chain count") != len(lengths):
                    raise SystemExit(f"{where}: the chain count differs from the lengths given")
                wanted = [len(chain.cells) for chain in chains]
                if lengths != wanted:
                    raise SystemExit(f"{where}: chain lengths {' '.join(map(str, lengths))}, the chain "
                                     f"description has {' '.join(map(str, wanted))}")
            elif words[0] == "pattern" and current is None and lengths is not None:
                if len(words) != 6 or words[2] != "captures" or words[4] != "targets":
                    raise SystemExit(f"{where}: expected 'pattern N captures K targets T'")
                label = parse_count(words[1], where, "pattern number")
                if label in numbers:
                    raise SystemExit(f"{where}: pattern {label} given twice")
                numbers.add(label)
                current = PatternReader(label, parse_count(words[3], where, "capture count", 1, MAX_CAPTURES),
                                        parse_count(words[5], where, "target count"), where)
            elif words[0] == "pattern" and current is not None:
                raise SystemExit(f"{current.where}: pattern {current.number} has no end line")
            elif words[0] == "load" and current is not None:
                current.load(words, chains, where)
            elif words[0] == "inputs" and current is not None:
                current.drive(words, where)
            elif words == ["end"] and current is not None:
                patterns.append(current.finish(chains, where))
                current = None
            else:
                raise SystemExit(f"{where}: unparsed line")
    if current is not None:
        raise SystemExit(f"{current.where}: pattern {current.number} has no end line")
    if not version or lengths is None:
        raise SystemExit(f"{path}: no '{PATTERN_FORMAT}' and chains lines")
    if not patterns:
        raise SystemExit(f"{path}: no patterns")
    return patterns


def write_atpg_patterns(path, chains, patterns, source):
    with open(path, "w") as handle:
        handle.write(f"# Generated by tests/production/generate.py ({source}); do not edit.\n")
        handle.write(PATTERN_FORMAT + "\n")
        handle.write(f"chains {len(chains)} " + " ".join(str(len(chain.cells)) for chain in chains) + "\n")
        for number, pattern in enumerate(patterns, 1):
            handle.write(f"pattern {number} captures {len(pattern.inputs) - 1} targets 0\n")
            for chain in chains:
                bits = pattern.cells[chain.index]
                handle.write(f"load {chain.index} " + "".join(str(bits[index]) if cell.kind == "flop" else "-"
                                                              for index, cell in enumerate(chain.cells)) + "\n")
            for cycle, inputs in enumerate(pattern.inputs, 1):
                handle.write(f"inputs {cycle} " + " ".join(f"{name}={inputs[name]}" for name in FREE_INPUTS) + "\n")
            handle.write("end\n")


def export_patterns(options):
    """Release 1.3's voter and random patterns in the test generator's format.

    Patterns take their capture counts from the list in turn. The free
    inputs of the cycles between the first and the last are drawn from a
    seed of their own, and the last cycle keeps the shift values, so that
    single-capture patterns stay release 1.3's.
    """
    chains = read_chains(options.chains)
    plan = ShiftPlan(chains)
    patterns = []
    if options.voter_patterns:
        patterns += voter_patterns(plan, Xorshift64Star(VOTER_SEED))
    patterns += capture_patterns(plan, options.capture_patterns, Xorshift64Star(CAPTURE_SEED))
    generator = Xorshift64Star(EXPORT_SEED)
    for number, pattern in enumerate(patterns):
        for _ in range(options.captures[number % len(options.captures)] - 1):
            pattern.inputs.insert(-1, {name: generator.bit() for name in FREE_INPUTS})
    write_atpg_patterns(options.out, chains, patterns, "export of release 1.3's capture patterns")
    counts = {}
    for pattern in patterns:
        edges = len(pattern.inputs) - 1
        counts[edges] = counts.get(edges, 0) + 1
    print(f"wrote {options.out}: " + ", ".join(f"{count} with {edges} capture edges"
                                                for edges, count in sorted(counts.items())))
    return 0

# ============================================================================
# Voter compare patterns
# ============================================================================

VOTER = "u_core.u_voter."
ENTRY_BITS = 64
OUTPUT_BIT = 41

# The three heads are compared only while every core is live, nothing is
# being cleared and fail-safe is off. The output-write flag is cleared so that
# a wrongly chosen majority with bit 41 set is still applied.
VOTER_STATE = {f"live[{core}]": 1 for core in range(3)}
VOTER_STATE.update({"fail_safe": 0, "clear_registered": 0, "clear_delayed": 0, "reintegrating": 0, "out_write": 0})
VOTER_STATE.update({f"stuck_action_held[{bit}]": 0 for bit in range(4)})
VOTER_STATE.update({f"g_window[{core}].u_window.filled[0]": 1 for core in range(3)})


# A register that resets to 1 sits on a reset-to-0 scan cell that holds its
# complement (synthesis marks it _PN1 in the cell name), so a register value
# is loaded inverted into such a cell.
COMPLEMENT = re.compile(r"\$_DFFE?_[PN][PN]1")


def holds_complement(instance):
    return bool(COMPLEMENT.search(instance))


def register_cells(plan):
    """Chain, position and stored polarity of every flop, by register name."""
    cells = {}
    for chain in plan.chains:
        for index in plan.flops[chain.index]:
            instance = chain.cells[index].instance
            cells[instance.split("$", 1)[0]] = (chain.index, index, int(holds_complement(instance)))
    return cells


def voter_heads(generator):
    """Head triples: all equal, one core apart in every bit, one bit apart.

    Each one-bit pattern leaves two compares one bit apart around a centre
    head, at different bits, so no two heads agree and the good machine
    finds no majority. A compare that wrongly reports equal then fails a
    core instead.
    """
    def entry():
        return (generator.next64() & ~(1 << OUTPUT_BIT)) & ((1 << ENTRY_BITS) - 1)

    full = (1 << ENTRY_BITS) - 1
    triples = []
    for _ in range(2):
        value = entry()
        triples.append(("equal", (value, value, value)))
        triples.append(("core 0 apart", (value ^ full, value, value)))

    pairings = [(0, 1, 2), (1, 0, 2), (2, 0, 1)]
    halves   = [(0, 0), (32, 0), (32, 32)]
    for (centre, first, second), (first_base, second_base) in zip(pairings, halves):
        for step in range(32):
            value = entry()
            heads = [value] * 3
            first_bit  = first_base + step
            second_bit = second_base + (step + 1) % 32
            heads[first]  ^= 1 << first_bit
            heads[second] ^= 1 << second_bit
            triples.append((f"centre {centre}, bits {first_bit} and {second_bit}", tuple(heads)))
    return triples


BIST_ACTIVE = "u_core.u_bist.bist_active$"
BIST_COUNT  = "u_core.u_bist.wait_count["


def bist_hold_cells(chains):
    """Chain and position of the cells a load sets to 0 to hold bist_active."""
    def named(prefix):
        return [(chain, index) for chain in chains for index, cell in enumerate(chain.cells)
                if cell.instance.startswith(prefix)]

    found = named(BIST_ACTIVE)
    if len(found) != 1:
        raise SystemExit(f"{len(found)} chain cells named {BIST_ACTIVE}, 1 expected")
    (chain, index), = found
    wait = named(BIST_COUNT)
    if len(wait) != 3:
        raise SystemExit(f"{len(wait)} chain cells named {BIST_COUNT}, 3 expected")

    # The two flops after bist_active hold what it held before the last two
    # shift edges, so loading them alike keeps it constant over those edges
    after = [position for position in range(index + 1, len(chain.cells))
             if chain.cells[position].kind == "flop"][:2]
    if len(after) != 2:
        raise SystemExit(f"chain {chain.index} has fewer than two flops after {BIST_ACTIVE}")

    # bist_active turns over only at a wait count of 3 or 4
    return [(chain.index, position) for position in [index] + after] + \
           [(other.index, position) for other, position in wait]


def voter_patterns(plan, generator, hold_bist=False):
    cells = register_cells(plan)
    patterns = []
    for note, heads in voter_heads(generator):
        fill = random_fill(plan, generator)
        values = {VOTER + name: value for name, value in VOTER_STATE.items()}
        for core, head in enumerate(heads):
            for bit in range(ENTRY_BITS):
                values[f"{VOTER}g_window[{core}].u_window.slot[0][{bit}]"] = (head >> bit) & 1
        for name, value in values.items():
            if name not in cells:
                raise SystemExit(f"voter pattern needs {name}, which no chain holds")
            chain, index, inverted = cells[name]
            fill[chain][index] = value ^ inverted
        if hold_bist:
            for chain, index in bist_hold_cells(plan.chains):
                fill[chain][index] = 0
        free = {name: generator.bit() for name in FREE_INPUTS}
        patterns.append(ScanPattern("capture", fill, single_capture(free), note=f"voter heads: {note}"))
    return patterns

# ============================================================================
# Constrained fills, for trials only
# ============================================================================

TRIAL_SEED = 0x43484D45_13000004

# Per-core copies that the cores, the ports and the resynchroniser compare
CORE_COPIES = [
    (re.compile(r"^u_core\.u_cpu[12]\."), "u_core.u_cpu0."),
    (re.compile(r"^u_core\.u_skew[12]\."), "u_core.u_skew0."),
    (re.compile(r"^u_core\.u_voter\.g_window\[[12]\]\."), "u_core.u_voter.g_window[0]."),
    (re.compile(r"^u_core\.u_ports\.read_index\[[12]\]"), "u_core.u_ports.read_index[0]"),
]
CORE_BITS = re.compile(r"^(u_core\.(?:u_ports\.arrived|u_voter\.(?:live|failed)|u_resync\.(?:resync_\w+|restart"
                       r"|sequence_load|target|source|other)|u_host\.u_registers\.(?:host_run|memory_wait|inject)))"
                       r"\[[12]\]$")

# Opcode, funct3 choices and whether funct7 may be 0x20
INSTRUCTION_FORMS = [
    (0x37, None, False), (0x17, None, False), (0x6F, None, False), (0x67, [0], False),
    (0x63, [0, 1, 4, 5, 6, 7], False), (0x03, [0, 1, 2, 4, 5], False), (0x23, [0, 1, 2], False),
    (0x13, [0, 2, 3, 4, 6, 7], False), (0x13, [1], False), (0x13, [5], True),
    (0x33, [0, 5], True), (0x33, [1, 2, 3, 4, 6, 7], False), (0x73, None, False),
]


def core_source(name):
    for pattern, replacement in CORE_COPIES:
        if pattern.match(name):
            return pattern.sub(replacement, name, count=1)
    match = CORE_BITS.match(name)
    return f"{match.group(1)}[0]" if match else None


def set_register(fill, cells, name, value):
    chain, index, inverted = cells[name]
    fill[chain][index] = value ^ inverted


def get_register(fill, cells, name):
    chain, index, inverted = cells[name]
    return fill[chain][index] ^ inverted


def copy_cores(fill, cells):
    for name in cells:
        source = core_source(name)
        if source and source in cells:
            set_register(fill, cells, name, get_register(fill, cells, source))


def random_instruction(generator):
    opcode, functions, alternate = INSTRUCTION_FORMS[generator.below(len(INSTRUCTION_FORMS))]
    word = generator.next64() & 0xFFFFFFFF
    word &= ~((1 << 24) | (1 << 19) | (1 << 11))
    word = (word & ~0x7F) | opcode
    if opcode == 0x73:
        return 0x00000073
    if functions is not None:
        word = (word & ~(0x7 << 12)) | (functions[generator.below(len(functions))] << 12)
    if opcode in (0x33, 0x13) and ((word >> 12) & 0x3) == 1 or opcode == 0x33:
        word &= 0x01FFFFFF
        if alternate and generator.bit():
            word |= 0x20 << 25
    return word


def load_instructions(fill, cells, generator):
    for core in range(3):
        words = random_instruction(generator) | (random_instruction(generator) << 32)
        for bit in range(64):
            set_register(fill, cells, f"u_core.u_cpu{core}.u_imem.read_data[{bit}]", (words >> bit) & 1)


TRIAL_FILLS = {
    "copies":       (True, False),
    "instructions": (False, True),
    "both":         (True, True),
    "random":       (False, False),
}


def trial_patterns(plan, count, generator, fills):
    """The named fills in turn: core copies, valid instructions, both or plain random."""
    cells = register_cells(plan)
    patterns = []
    for number in range(count):
        fill_name = fills[number % len(fills)]
        copies, instructions = TRIAL_FILLS[fill_name]
        fill = random_fill(plan, generator)
        if instructions:
            load_instructions(fill, cells, generator)
        if copies:
            copy_cores(fill, cells)
        free = {name: generator.bit() for name in FREE_INPUTS}
        patterns.append(ScanPattern("capture", fill, single_capture(free), note=f"trial fill: {fill_name}"))
    return patterns

# ============================================================================
# Reset patterns
# ============================================================================


def reset_patterns(plan, generator):
    """One load of mostly ones, one of mostly zeros, then random fills."""
    patterns = []
    for density in (15, 1, 8, 8):
        cells = []
        for chain in plan.chains:
            cells.append({index: int(generator.below(16) < density) for index in plan.flops[chain.index]})
        patterns.append(ScanPattern("reset", cells, note=f"load chain data, ones in {density} of 16 cells"))
    return patterns


def reset_step(program, pattern):
    """Clocks stopped, rst_n low, then high again, before the unload.

    scan_en stays high, so the asynchronous resets are the only change.
    """
    program.cycle("scan", clk=0, spi_sck=0)
    program.cycle("scan", rst_n=0)
    program.cycle("scan", count=RESET_LOW_CYCLES - 2)
    program.cycle("scan", {name: "S" for name in CAPTURE_STROBED})
    program.cycle("scan", rst_n=1)
    program.cycle("scan", {name: "S" for name in CAPTURE_STROBED})

# ============================================================================
# Chip reset and leaving test mode
# ============================================================================

CHIP_RESET_CYCLES = 8


def chip_reset(program):
    """rst_n low in test mode, then a TAP reset, then a clocked release.

    rst_n goes low while test mode still routes it to every asynchronous
    reset, so no scan load survives into the functional parts.
    """
    program.segment("chip_reset", "standin")
    program.drive(scan_en=0, clk=0, spi_sck=0, spi_cs_n=1, spi_mosi=0, tck=0, tms=0, tdi=0)
    for chain in range(CHAINS):
        program.drive_pin(SCAN_INS[chain], 0)
    for bit in range(8, 16):
        program.drive_pin(f"in_port[{bit}]", 0)
    program.cycle("scan", rst_n=0, count=4)

    # TAP reset
    program.cycle("tap", trst_n=0)
    program.cycle("tap", trst_n=1)

    # clocked release
    program.cycle("core", clk=1, rst_n=0, count=CHIP_RESET_CYCLES)
    program.cycle("core", rst_n=1, count=8)
    program.cycle("core", {name: "S" for name in CAPTURE_STROBED})

# ============================================================================
# BIST
# ============================================================================

TCK_HALF_CYCLES = 3
BIST_WAIT       = 6000


def bist(program):
    """March C- on all twelve macros, started and read through the TAP.

    tck is data in the core timing set, three core cycles low and three
    high (19.6 MHz).
    """
    program.segment("bist", "model")
    tap = Tap(program, "core", TCK_HALF_CYCLES)
    program.drive(clk=1)

    tap.idle(2)
    tap.shift_ir(IR_BIST_STATUS)
    tap.shift_dr(13, expected=0)

    tap.shift_ir(IR_BIST_RUN)
    program.cycle("core", count=BIST_WAIT)

    tap.shift_ir(IR_BIST_STATUS)
    tap.shift_dr(13, expected=(1 << 12) | BIST_PASS_ALL)

# ============================================================================
# SPI
# ============================================================================

SPI_LOW_CYCLES  = 3
SPI_HIGH_CYCLES = 2
SPI_GAP_CYCLES  = 16

COMMAND_WRITE = 0x02
COMMAND_READ  = 0x0B

REGISTER_ID       = 0x1000
REGISTER_CONTROL  = 0x1001
REGISTER_STAGGER  = 0x1002
REGISTER_STATUS   = 0x1008
REGISTER_FAILURES = 0x1009
REGISTER_RELEASED = 0x100B
ID_VALUE          = 0x43480001


class Spi:
    """Mode 0 frames with spi_sck as data in the core timing set.

    spi_mosi changes one cycle after the falling edge and spi_miso is
    strobed in the last cycle before the rising edge, so no data pin
    changes at an edge the slave samples on.
    """

    def __init__(self, program):
        self.program = program

    def frame(self, bits, strobes=None):
        strobes = strobes or {}
        program = self.program
        for index, bit in enumerate(bits):
            if index == 0:
                program.cycle("core", spi_cs_n=0, spi_mosi=bit, spi_sck=0)
            else:
                program.cycle("core", spi_sck=0)
                program.cycle("core", spi_mosi=bit)
            first_low = 1 if index == 0 else 2
            for cycle in range(first_low, SPI_LOW_CYCLES):
                expect = strobes.get(index) if cycle == SPI_LOW_CYCLES - 1 else None
                program.cycle("core", {"spi_miso": expect} if expect else None)
            program.cycle("core", spi_sck=1, count=SPI_HIGH_CYCLES)
        program.cycle("core", spi_sck=0)
        program.cycle("core")
        program.cycle("core", spi_cs_n=1, spi_mosi=0)
        program.cycle("core", count=SPI_GAP_CYCLES)

    @staticmethod
    def bits_of(value, width):
        return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]

    def write(self, address, words):
        bits = self.bits_of(COMMAND_WRITE, 8) + self.bits_of(address, 16)
        for word in words:
            bits += self.bits_of(word, 32)
        self.frame(bits)

    def read(self, address, expected):
        """Reads one word; expected is a value or a string of 32 marks."""
        bits = self.bits_of(COMMAND_READ, 8) + self.bits_of(address, 16) + [0] * 8 + [0] * 32
        if isinstance(expected, str):
            marks = expected
        else:
            marks = "".join("H" if bit else "L" for bit in self.bits_of(expected, 32))
        self.frame(bits, {32 + index: mark for index, mark in enumerate(marks)})

# ============================================================================
# Functional test program
# ============================================================================

STUB_WORDS      = [64, 128, 256, 512]
BURST_ROUNDS    = 40
BURST_WRITES    = 8
STAGGER_VALUE   = (48 << 8) | 24

# In a zero-delay simulation of the final netlist the reads after the wait
# pass from 13,000 cycles on and fail at 12,000.
FUNCTIONAL_WAIT = 15000

def test_program():
    """Data SRAM walk, instruction SRAM address walk and an output burst.

    Every data word is written with its own word number repeated at bits
    0, 9, 18 and 27, read back and stored complemented, then read again
    into a checksum. The output burst outruns the voter's one output per
    out_clk period, so every skew buffer fills and its macro is read.
    """
    code = rv32e.Assembler()
    emit = code.emit

    # constants
    emit("lui", "x1", 0x10)
    emit("lui", "x2", 0x20)
    emit("lui", "x4", 0x08040)
    emit("addi", "x4", "x4", 0x201)
    emit("addi", "x5", "x0", 512)

    # write every word
    emit("addi", "x3", "x0", 0)
    emit("addi", "x6", "x1", 0)
    emit("addi", "x7", "x0", 0)
    code.label("write")
    emit("sw", "x7", "x6", 0)
    emit("add", "x7", "x7", "x4")
    emit("addi", "x6", "x6", 4)
    emit("addi", "x3", "x3", 1)
    emit("bne", "x3", "x5", "@write")

    # read back, store complemented
    emit("addi", "x3", "x0", 0)
    emit("addi", "x6", "x1", 0)
    code.label("invert")
    emit("lw", "x8", "x6", 0)
    emit("xori", "x8", "x8", -1)
    emit("sw", "x8", "x6", 0)
    emit("addi", "x6", "x6", 4)
    emit("addi", "x3", "x3", 1)
    emit("bne", "x3", "x5", "@invert")

    # read again into a rotating checksum
    emit("addi", "x3", "x0", 0)
    emit("addi", "x6", "x1", 0)
    emit("addi", "x9", "x0", 0)
    code.label("checksum")
    emit("lw", "x8", "x6", 0)
    emit("slli", "x10", "x9", 1)
    emit("srli", "x11", "x9", 31)
    emit("xor", "x9", "x10", "x11")
    emit("add", "x9", "x9", "x8")
    emit("addi", "x6", "x6", 4)
    emit("addi", "x3", "x3", 1)
    emit("bne", "x3", "x5", "@checksum")
    emit("sw", "x9", "x2", 0)
    emit("srli", "x10", "x9", 16)
    emit("sw", "x10", "x2", 0)

    # instruction SRAM address walk
    emit("addi", "x12", "x0", 0)
    for word in STUB_WORDS:
        emit("jal", "x13", f"@stub{word}")
    emit("sw", "x12", "x2", 0)

    # output burst
    emit("addi", "x3", "x0", 0)
    emit("addi", "x5", "x0", BURST_ROUNDS)
    emit("addi", "x14", "x9", 0)
    emit("xori", "x15", "x9", -1)
    code.label("burst")
    for index in range(BURST_WRITES):
        emit("sw", "x14" if index % 2 == 0 else "x15", "x2", 0)
    emit("add", "x14", "x14", "x4")
    emit("xor", "x15", "x15", "x14")
    emit("addi", "x3", "x3", 1)
    emit("bne", "x3", "x5", "@burst")

    # signature
    emit("xor", "x10", "x9", "x12")
    emit("add", "x10", "x10", "x15")
    emit("sw", "x10", "x2", 0)
    emit("ecall")

    main_words = code.here
    if main_words > STUB_WORDS[0]:
        raise SystemExit(f"main program has {main_words} words and runs into the first stub")

    for step, word in enumerate(STUB_WORDS):
        code.origin(word)
        code.label(f"stub{word}")
        emit("addi", "x12", "x12", 1 << step)
        emit("jalr", "x0", "x13", 0)

    return code.assemble()


def contiguous_runs(words):
    runs = []
    for address in sorted(words):
        if runs and runs[-1][0] + len(runs[-1][1]) == address:
            runs[-1][1].append(words[address])
        else:
            runs.append((address, [words[address]]))
    return runs


def functional(program, notes, wait=None):
    program.segment("functional", "model")
    spi   = Spi(program)
    words = test_program()
    model = rv32e.run(words)

    # chip reset after the BIST
    program.drive(clk=1, tck=0, tms=0, tdi=0, spi_sck=0, spi_cs_n=1, spi_mosi=0)
    program.cycle("core", rst_n=0, count=CHIP_RESET_CYCLES)
    program.cycle("core", rst_n=1, count=SPI_GAP_CYCLES)

    spi.read(REGISTER_ID, ID_VALUE)
    spi.write(REGISTER_STAGGER, [STAGGER_VALUE])
    for address, run in contiguous_runs(words):
        spi.write(address, run)
    spi.write(REGISTER_CONTROL, [1])

    if wait is None:
        wait = FUNCTIONAL_WAIT
    program.cycle("core", count=wait)

    released = model["entries"]
    status   = 0x1E7
    spi.read(REGISTER_FAILURES, 0)
    spi.read(REGISTER_RELEASED, released)
    spi.read(REGISTER_STATUS, status)

    signature = model["outputs"][-1]
    expects = {f"out_port[{bit}]": "H" if (signature >> bit) & 1 else "L" for bit in range(16)}
    expects.update({"out_valid": "L", "fault_n": "H", "spi_miso": "L", "in_clk": "S", "out_clk": "S"})
    program.cycle("core", expects)

    notes.append(f"Functional program: {len(words)} instruction words, {model['steps']} instructions a core, "
                 f"{model['entries']} entries ({len(model['outputs'])} output writes), signature "
                 f"{signature:#06x}, wait {wait} core cycles after the start.")

# ============================================================================
# IDCODE
# ============================================================================


def idcode_value(version):
    return version << 28 | IDCODE_FIELDS


def idcode(program, version):
    program.segment("idcode", "model")
    tap = Tap(program)
    program.drive(clk=0, spi_sck=0, spi_cs_n=1)
    program.cycle("tap", trst_n=0, tck=0)
    program.cycle("tap", trst_n=1)
    tap.idle(1)
    tap.shift_dr(32, expected=idcode_value(version))
    program.cycle("tap", tck=0)

# ============================================================================
# Report
# ============================================================================


PART_CLOCKS = {
    "entry":      "tck 10 MHz",
    "flush":      "scan 25 MHz",
    "capture":    "scan 25 MHz",
    "reset":      "scan 25 MHz",
    "chip_reset": "tck 10 MHz, clk 117.5 MHz",
    "bist":       "clk 117.5 MHz, tck 19.6 MHz",
    "functional": "clk 117.5 MHz, spi_sck 23.5 MHz",
    "idcode":     "tck 10 MHz",
}


def write_parts_report(path, program, notes):
    with open(path, "w") as handle:
        handle.write("Production test program, cycles and tester time by part\n\n")
        handle.write(f"{'part':<12} {'clocks':<32} {'cycles':>10} {'time (us)':>12}\n")
        total_cycles = 0
        total_time   = 0.0
        for name, cycles in program.cycles.items():
            time_us = program.time_ns[name] / 1000.0
            handle.write(f"{name:<12} {PART_CLOCKS.get(name, ''):<32} {cycles:>10} {time_us:>12.2f}\n")
            total_cycles += cycles
            total_time   += time_us
        handle.write(f"{'total':<12} {'':<32} {total_cycles:>10} {total_time:>12.2f}\n")
        for note in notes:
            handle.write(f"\n{note}\n")

# ============================================================================
# Macro-fed bits
# ============================================================================


MACRO_FED_TITLE = "Flops whose capture data can come from a macro output:"


def read_macro_fed(path):
    """Flop names listed under the good-machine report's macro-fed title."""
    names = set()
    listed = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(MACRO_FED_TITLE):
                listed = int(line[len(MACRO_FED_TITLE):].split()[0])
                inside = True
            elif inside and line.startswith("  ") and line.strip():
                names.add(line.strip())
            elif inside:
                inside = False
    if listed is None:
        raise SystemExit(f"{path}: no list of macro-fed flops")
    if listed != len(names) or not names:
        raise SystemExit(f"{path}: {len(names)} macro-fed flops read, the report says {listed}")
    return names


def capture_part(lines, chains):
    """Patterns of the capture part with their capture edges and unload cycles.

    Returns the shift plan of the capture kinds found and, for every
    pattern, (number, capture edges, line indices of its unload). A
    pattern's unload is the shift that loads the next one.
    """
    cycles  = []
    markers = []
    numbers = []
    inside  = False
    for index, line in enumerate(lines):
        if line[0] == "segment":
            inside = line[1] == "capture"
        elif inside and line[0] == "pattern":
            markers.append(len(cycles))
            numbers.append(line[1])
        elif inside and line[0] == "V":
            cycles.append(index)
        elif inside and line[0] == "R":
            raise SystemExit("capture part holds a repeated cycle")
    if not any(line[0] == "segment" and line[1] == "capture" for line in lines):
        return ShiftPlan(chains), []

    shift = ShiftPlan(chains).cycles["capture"]
    ends  = markers[1:] + [len(cycles) - shift]
    edges = [end - start - shift - 1 for start, end in zip(markers, ends)]
    if not markers or markers[0] != 0 or min(edges) < 1:
        raise SystemExit("capture part does not have the load, capture, unload structure")
    plan = ShiftPlan(chains, set(edges))

    # scan_en low in every capture cycle but the last
    column = INPUTS.index("scan_en")
    for number, start, count in zip(numbers, markers, edges):
        levels = "".join(lines[cycles[start + shift + step]][2][column] for step in range(count + 1))
        if levels != "0" * count + "1":
            raise SystemExit(f"pattern {number}: scan_en {levels} in its {count + 1} capture cycles")

    return plan, [(number, count, [cycles[end + cycle] for cycle in range(shift)])
                  for number, count, end in zip(numbers, edges, ends)]


def capture_unloads(lines, chains):
    """Every scan-out strobe of a captured bit in the capture part.

    Yields (line index, chain, cell instance, pattern number, capture edges).
    """
    plan, patterns = capture_part(lines, chains)
    for number, edges, unload in patterns:
        for cycle, index in enumerate(unload):
            for chain in plan.chains:
                position = plan.unload[capture_kind(edges)][chain.index][cycle]
                if position is not None:
                    yield index, chain, chain.cells[position].instance, number, edges


def mask_counts(lines, outputs, chains, fed=None):
    """Compared and masked capture unload bits, macro-fed flops apart."""
    counts = {key: 0 for key in ("unload compared", "unload masked", "fed compared", "fed masked",
                                 "fed compared multi")}
    for index, chain, instance, number, edges in capture_unloads(lines, chains):
        known = lines[index][3][outputs.index(chain.scan_out)] != "X"
        group = "fed" if fed is not None and instance in fed else "unload"
        counts[f"{group} {'compared' if known else 'masked'}"] += 1
        if group == "fed" and known and edges > 1:
            counts["fed compared multi"] += 1
    compared = sum(len(line[-1]) - line[-1].count("X") for line in lines if line[0] == "V")
    rows = [("compared bits in the program", compared),
            ("capture unload bits compared, other flops", counts["unload compared"]),
            ("capture unload bits masked, other flops", counts["unload masked"])]
    if fed is not None:
        rows += [("capture unload bits compared, macro-fed flops", counts["fed compared"]),
                 ("  of which in multi-capture patterns", counts["fed compared multi"]),
                 ("capture unload bits masked, macro-fed flops", counts["fed masked"])]
    return rows


def read_simulation_log(path):
    """Compared and mismatched bits of a simulation that passed, else None."""
    figures = None
    passed  = exit_zero = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"read \d+ lines, \d+ cycles, .*, (\d+) bits compared, (\d+) mismatches$", line.strip())
            if match:
                figures = (int(match.group(1)), int(match.group(2)))
            passed    = passed or line.startswith("PROGRAM PASS")
            exit_zero = exit_zero or line.strip() == "FIGURE exit 0"
    return figures if passed and exit_zero else None


def t1_check(options):
    """Bit-by-bit masks: exactly the good run's unknown bits are masked.

    A bit that the good run completed as X must be X in the program, and a
    bit it completed as H or L must be compared. Each simulation log given
    must have passed this very program, which is known by its count of
    compared bits, so that every compared macro-fed bit matched there too.
    """
    chains = read_chains(options.chains)
    inputs, outputs, timings, lines = read_pvec(options.program)
    good_inputs, good_outputs, good_timings, good_lines = read_pvec(options.completed)
    if (inputs, outputs) != (INPUTS, OUTPUTS) or (good_inputs, good_outputs) != (INPUTS, OUTPUTS):
        raise SystemExit("T1 CHECK FAIL: signals differ from the chip's pins")
    fed = read_macro_fed(options.macro_fed)
    known = {cell.instance for chain in chains for cell in chain.cells}
    unknown = sorted(fed - known)
    if unknown:
        raise SystemExit(f"T1 CHECK FAIL: {len(unknown)} macro-fed flops of {options.macro_fed} are in no chain, "
                         f"first {unknown[0]}")

    # same cycles and drives
    vectors      = [line for line in lines if line[0] in ("V", "R")]
    good_vectors = [line for line in good_lines if line[0] in ("V", "R")]
    if len(vectors) != len(good_vectors) or any(line[:-1] != good[:-1] for line, good in zip(vectors, good_vectors)):
        print(f"T1 CHECK FAIL: {options.program} and {options.completed} differ in their cycles or drives")
        return 1

    # masks against the good run
    cells = {}
    for index, chain, instance, number, edges in capture_unloads(lines, chains):
        cells[(index, outputs.index(chain.scan_out))] = (instance, number)
    line_of = [index for index, line in enumerate(lines) if line[0] in ("V", "R")]
    compared_unknown = []
    masked_known     = []
    for cycle, (index, line, good) in enumerate(zip(line_of, vectors, good_vectors)):
        if line[-1] == good[-1]:
            continue
        for column, (mark, good_mark) in enumerate(zip(line[-1], good[-1])):
            if mark == good_mark:
                continue
            where = cells.get((index, column))
            text  = f"vector {cycle} {outputs[column]}" + (f", pattern {where[1]} {where[0]}" if where else "") \
                    + f": program {mark}, good run {good_mark}"
            (compared_unknown if good_mark == "X" else masked_known).append(text)
    for text in compared_unknown[:10]:
        print(f"compared unknown bit: {text}")
    for text in masked_known[:10]:
        print(f"masked or changed known bit: {text}")

    rows = mask_counts(lines, outputs, chains, fed)
    figures = dict(rows)
    for label, value in rows:
        print(f"{label:<52} {value:>10}")
    failures = []
    if compared_unknown:
        failures.append(f"{len(compared_unknown)} bits that the good run leaves unknown are compared")
    if masked_known:
        failures.append(f"{len(masked_known)} bits that the good run knows are masked or changed")
    if figures["capture unload bits compared, macro-fed flops"] == 0:
        failures.append("no macro-fed unload bit is compared, so the simulations confirm none")

    compared = figures["compared bits in the program"]
    for path in options.simulation_log or []:
        if not os.path.exists(path):
            failures.append(f"simulation log {path} is missing")
            continue
        result = read_simulation_log(path)
        if result is None:
            failures.append(f"simulation log {path} does not show a pass")
        elif result != (compared, 0):
            failures.append(f"simulation log {path} compared {result[0]} bits with {result[1]} mismatches, "
                            f"the program has {compared}")
        else:
            print(f"simulation {path}: {compared} bits compared, none mismatched")

    if failures:
        for failure in failures:
            print(f"T1 CHECK FAIL: {failure}")
        return 1
    logs     = len(options.simulation_log or [])
    masked   = figures["capture unload bits masked, other flops"] + figures["capture unload bits masked, macro-fed flops"]
    fed_bits = figures["capture unload bits compared, macro-fed flops"]
    print(f"T1 CHECK PASS: the masks are the good run's {masked} unknown unload bits, and {fed_bits} unload bits "
          f"of the {len(fed)} macro-fed flops are compared" + (f" and matched in {logs} simulation{'s' if logs > 1 else ''}" if logs else ""))
    return 0


def t1_plant(options):
    """Expects one unknown macro-fed unload bit, the last one of the capture part."""
    chains = read_chains(options.chains)
    inputs, outputs, timings, lines = read_pvec(options.program)
    fed = read_macro_fed(options.macro_fed)
    chosen = None
    for index, chain, instance, number, edges in capture_unloads(lines, chains):
        column = outputs.index(chain.scan_out)
        if instance in fed and lines[index][3][column] == "X":
            chosen = (index, column, instance, number)
    if chosen is None:
        raise SystemExit("no masked macro-fed unload bit to plant on")
    index, column, instance, number = chosen
    kind, timing, drives, expects = lines[index]
    lines[index] = (kind, timing, drives, expects[:column] + "L" + expects[column + 1:])
    with open(options.out, "w") as handle:
        write_pvec(handle, timings, lines, "planted: one unknown macro-fed unload bit expected low")
    print(f"planted: {instance} of pattern {number} expected low on {outputs[column]}")
    return 0

# ============================================================================
# Self-test
# ============================================================================

XORSHIFT_FIRST = [0xB795BB8B461AEF75, 0x7EB8568A44647B1E, 0xCC79F2EA95B89CDF]
SELFTEST_CYCLES = {"capture": 7, "reset": 8}
SELFTEST_LOAD   = {"capture": {0: 6, 1: 5, 2: 4, 4: 3, 6: 2, 7: 1, 8: 0},
                   "reset":   {0: 7, 1: 6, 2: 5, 4: 3, 6: 2, 7: 1, 8: 0}}


def selftest(options):
    import subprocess

    failures = rv32e.check_known()

    generator = Xorshift64Star(CAPTURE_SEED)
    drawn = [generator.next64() for _ in XORSHIFT_FIRST]
    if drawn != XORSHIFT_FIRST:
        failures.append("xorshift64* draws differ from the recorded ones")

    # shift model of a falling-edge head
    chains = read_chains(options.chains)
    try:
        plan = ShiftPlan(chains)
    except SystemExit as error:
        print(error)
        print("GENERATOR SELFTEST FAIL: no shift plan")
        return 1
    if plan.cycles != SELFTEST_CYCLES:
        failures.append(f"shift plan needs {plan.cycles} cycles, expected {SELFTEST_CYCLES}")
    for kind, expected in SELFTEST_LOAD.items():
        if plan.load[kind][1] != expected:
            failures.append(f"chain 1 {kind} load cycles {plan.load[kind][1]}, expected {expected}")

    # pattern file reader
    os.makedirs(options.out, exist_ok=True)
    patterns = read_atpg_patterns(options.patterns, chains)
    if [len(pattern.inputs) - 1 for pattern in patterns] != SELFTEST_EDGES:
        failures.append(f"pattern file read with capture edges {[len(p.inputs) - 1 for p in patterns]}, "
                        f"expected {SELFTEST_EDGES}")
    refused = reader_refusals(options.patterns, chains, options.out)
    failures += refused

    # program with the pattern file, a stand-in completion, views and their agreement
    class Settings:
        atpg_patterns    = options.patterns
        capture_patterns = 2
        voter_patterns   = False
        functional_wait  = None
        trial_fill       = None
        idcode_version   = options.idcode_version
    program, notes = build_program(chains, Settings)
    stimulus = os.path.join(options.out, "stimulus.pvec")
    program.write(stimulus, "self-test stimulus")
    inputs, outputs, timings, lines = read_pvec(stimulus)
    failures += capture_inputs_problems(lines, chains, patterns)

    # Every strobe mark completes to L, but the unload bits of one flop are
    # left unknown in the first pattern, as a stand-in would leave a read
    fed = SELFTEST_MACRO_FED
    lines = [line[:-1] + (line[-1].replace("S", "L"),) if line[0] in ("V", "R") else line for line in lines]
    for index, chain, instance, number, edges in list(capture_unloads(lines, chains)):
        if instance == fed[0] and number == 1:
            column = outputs.index(chain.scan_out)
            kind, timing, drives, expects = lines[index]
            lines[index] = (kind, timing, drives, expects[:column] + "X" + expects[column + 1:])
    completed = os.path.join(options.out, "completed.pvec")
    with open(completed, "w") as handle:
        write_pvec(handle, timings, lines, "self-test completion, strobe marks expected low or unknown")
    good = os.path.join(options.out, "good.txt")
    with open(good, "w") as handle:
        handle.write(f"{MACRO_FED_TITLE} {len(fed)}\n" + "".join(f"  {name}\n" for name in fed))
    stil = os.path.join(options.out, "chimes_chip.stil")
    vectors = os.path.join(options.out, "program.pvec")
    write_views(completed, chains, stil, vectors, good, os.path.join(options.out, "masks.txt"))

    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stil_check.py")
    agree = subprocess.run([sys.executable, checker, "check", stil, vectors], capture_output=True, text=True)
    print(agree.stdout.strip())
    if agree.returncode != 0:
        failures.append("STIL check refused the self-test views")
    for plant in STIL_PLANTS:
        planted = os.path.join(options.out, f"{plant}.stil")
        subprocess.run([sys.executable, checker, plant, stil, planted], check=True, capture_output=True)
        refused_stil = subprocess.run([sys.executable, checker, "check", planted, vectors], capture_output=True, text=True)
        if refused_stil.returncode == 0:
            failures.append(f"STIL check passed the {plant} copy")

    # IDCODE of the view, and a copy with its last bit turned over
    version = ["--version", str(options.idcode_version)]
    read_idcode = subprocess.run([sys.executable, checker, "idcode", stil] + version, capture_output=True, text=True)
    print(read_idcode.stdout.strip())
    if read_idcode.returncode != 0:
        failures.append(f"the view does not expect the IDCODE {idcode_value(options.idcode_version):#010x}")
    planted = os.path.join(options.out, "plant-idcode.stil")
    subprocess.run([sys.executable, checker, "plant-idcode", stil, planted], check=True, capture_output=True)
    if subprocess.run([sys.executable, checker, "idcode", planted] + version, capture_output=True).returncode == 0:
        failures.append("IDCODE check passed a copy with a turned-over bit")

    # bit-by-bit masks, and two planted programs
    failures += t1_selftest(vectors, completed, options.chains, good, options.out)

    for failure in failures:
        print(failure)
    if failures:
        print(f"GENERATOR SELFTEST FAIL: {len(failures)} problems")
        return 1
    print(f"GENERATOR SELFTEST PASS: {len(rv32e.KNOWN)} encodings, xorshift64* draws, shift model, "
          f"{len(patterns)} test generator patterns read and {len(READER_CASES)} faulty pattern files refused, "
          f"views of {sum(program.cycles.values())} cycles agree, {len(STIL_PLANTS) + 1} planted views refused, "
          f"masks match the completion and two planted programs refused")
    return 0


SELFTEST_EDGES     = [1, 2, 3]
SELFTEST_MACRO_FED = ["u_c.q[1]", "u_a.q[3]"]
STIL_PLANTS        = ("plant-vector", "plant-scan", "plant-time", "plant-capture")

# Each faulty copy of the self-test pattern file: the edit and a piece of
# the message that must refuse it
READER_CASES = [
    ("wrong chain length", "chains 2 5 9", "chains 2 5 8", "chain lengths"),
    ("short load line", "load 0 10110", "load 0 1011", "positions for chain 0"),
    ("bit on a lockup latch", "load 1 011-1-001", "load 1 01101-001", "lockup latch"),
    ("load line left out", "load 1 100-0-110\n", "", "loads no bits into chain 1"),
    ("inputs line left out", "inputs 2 spi_cs_n=0 spi_mosi=1", "# inputs 2 spi_cs_n=0 spi_mosi=1",
     "no inputs line for capture cycle 2"),
    ("free input left out", " in_port[15]=0\ninputs 2 spi_cs_n=1", "\ninputs 2 spi_cs_n=1", "without a value"),
    ("inputs beyond the capture cycles", "inputs 4 ", "inputs 5 ", "capture cycles"),
    ("end line left out", "0 in_port[15]=0\nend\n", "0 in_port[15]=0\n", "no end line"),
    ("unknown record", "pattern 3 captures 3", "capture 3\npattern 3 captures 3", "unparsed line"),
    ("value other than 0 or 1", "spi_mosi=1 in_port[8]=1 in_port[9]=0", "spi_mosi=x in_port[8]=1 in_port[9]=0",
     "is not name=0 or name=1"),
]


def reader_refusals(path, chains, folder):
    text = open(path).read()
    problems = []
    for name, old, new, message in READER_CASES:
        if old not in text:
            problems.append(f"reader case '{name}' does not apply to {path}")
            continue
        faulty = os.path.join(folder, "faulty_" + re.sub(r"\W+", "_", name) + ".txt")
        with open(faulty, "w") as handle:
            handle.write(text.replace(old, new, 1))
        try:
            read_atpg_patterns(faulty, chains)
            problems.append(f"faulty pattern file ({name}) was read")
        except SystemExit as error:
            if message not in str(error):
                problems.append(f"faulty pattern file ({name}) refused for another reason: {error}")
    return problems


def capture_inputs_problems(lines, chains, patterns):
    """Free inputs of each capture cycle of the file's patterns, as driven."""
    plan, found = capture_part(lines, chains)
    problems = []
    if [edges for number, edges, unload in found[:len(patterns)]] != SELFTEST_EDGES:
        problems.append(f"capture part holds capture edges {[edges for number, edges, unload in found]}")
        return problems
    cycles = [index for index, line in enumerate(lines) if line[0] == "V"]
    for (number, edges, unload), pattern in zip(found, patterns):
        last = cycles.index(unload[0]) - 1
        for step, inputs in enumerate(pattern.inputs):
            drives = lines[cycles[last - edges + step]][2]
            got = {name: int(drives[INPUTS.index(name)]) for name in FREE_INPUTS}
            if got != inputs:
                problems.append(f"pattern {number} capture cycle {step + 1} drives other free inputs than its file")
    return problems


def t1_selftest(vectors, completed, chains, good, folder):
    import contextlib
    import io

    def check(program):
        options = argparse.Namespace(program=program, completed=completed, chains=chains, macro_fed=good,
                                     simulation_log=None)
        with contextlib.redirect_stdout(io.StringIO()) as output:
            status = t1_check(options)
        return status, output.getvalue()

    problems = []
    status, output = check(vectors)
    if status != 0:
        problems.append("T1 check refused the self-test views:\n" + output)

    planted = os.path.join(folder, "t1_unknown.pvec")
    with contextlib.redirect_stdout(io.StringIO()):
        t1_plant(argparse.Namespace(program=vectors, chains=chains, macro_fed=good, out=planted))
    status, output = check(planted)
    if status == 0 or "compared unknown bit" not in output:
        problems.append("T1 check passed a program that compares an unknown bit")

    # a known macro-fed bit masked
    inputs, outputs, timings, lines = read_pvec(vectors)
    fed = read_macro_fed(good)
    for index, chain, instance, number, edges in capture_unloads(lines, read_chains(chains)):
        column = outputs.index(chain.scan_out)
        if instance in fed and lines[index][3][column] != "X":
            kind, timing, drives, expects = lines[index]
            lines[index] = (kind, timing, drives, expects[:column] + "X" + expects[column + 1:])
            break
    masked = os.path.join(folder, "t1_masked.pvec")
    with open(masked, "w") as handle:
        write_pvec(handle, timings, lines, "planted: one known macro-fed unload bit masked")
    status, output = check(masked)
    if status == 0 or "masked or changed known bit" not in output:
        problems.append("T1 check passed a program that masks a known macro-fed bit")
    return problems

# ============================================================================
# Voter decisions in the good machine
# ============================================================================


def expected_decision(note):
    if note == "equal":
        return {"released": 1, "failed[0]": 0, "failed[1]": 0, "failed[2]": 0, "fail_safe": 0}
    if note == "core 0 apart":
        return {"released": 1, "failed[0]": 1, "failed[1]": 0, "failed[2]": 0, "fail_safe": 0}
    return {"released": 0, "failed[0]": 0, "failed[1]": 0, "failed[2]": 0, "fail_safe": 1}


def voter_check(options):
    """The unloaded decision flops of every voter pattern match its heads."""
    chains = read_chains(options.chains)
    inputs, outputs, timings, lines = read_pvec(options.program)
    triples = voter_heads(Xorshift64Star(VOTER_SEED))
    wanted = {}
    for chain in chains:
        for index, cell in enumerate(chain.cells):
            name = cell.instance.split("$", 1)[0]
            if name.startswith(VOTER) and name[len(VOTER):] in ("released", "fail_safe", "failed[0]", "failed[1]", "failed[2]"):
                wanted[(chain.index, index)] = name[len(VOTER):]
    if len(wanted) != 5:
        raise SystemExit("voter decision flops not all found in the chains")

    plan, patterns = capture_part(lines, chains)
    if len(patterns) < len(triples) or any(edges != 1 for number, edges, unload in patterns[:len(triples)]):
        raise SystemExit(f"the capture part does not begin with {len(triples)} single-capture voter patterns")

    problems = []
    for (note, heads), (number, edges, unload) in zip(triples, patterns):
        seen = {}
        for cycle, index in enumerate(unload):
            for chain in chains:
                position = plan.unload["capture"][chain.index][cycle]
                if (chain.index, position) in wanted:
                    seen[wanted[(chain.index, position)]] = lines[index][3][outputs.index(chain.scan_out)]
        expected = expected_decision(note)
        got = {name: seen.get(name) for name in expected}
        if any(got[name] != "LH"[value] for name, value in expected.items()):
            problems.append(f"pattern {number} ({note}): {got}, expected "
                            + ", ".join(f"{name} {value}" for name, value in expected.items()))
    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"VOTER CHECK FAIL: {len(problems)} of {len(triples)} patterns decide otherwise")
        return 1
    print(f"VOTER CHECK PASS: {len(triples)} patterns release, fail a core or find no majority as loaded")
    return 0

# ============================================================================
# Command line
# ============================================================================


def pattern_ranges(groups):
    ranges = []
    first = 1
    for name, count in groups:
        if count:
            ranges.append(f"{name} {first}-{first + count - 1}")
        first += count
    return ", ".join(ranges)


def build_program(chains, options):
    deterministic = []
    if getattr(options, "atpg_patterns", None):
        deterministic = read_atpg_patterns(options.atpg_patterns, chains)
    random_count = options.capture_patterns

    plan    = ShiftPlan(chains, {len(pattern.inputs) - 1 for pattern in deterministic} | {1})
    program = Program()
    notes   = [f"Scan shift: {plan.cycles['capture']} cycles a capture pattern's load, "
               f"{plan.cycles['reset']} a reset pattern's; chain lengths "
               + ", ".join(str(chain.flops) for chain in chains) + " flops."]

    entry(program)
    flush(program, plan)

    generator = Xorshift64Star(CAPTURE_SEED)
    patterns  = []
    if options.voter_patterns:
        patterns += voter_patterns(plan, Xorshift64Star(VOTER_SEED), options.hold_bist)
    voters = len(patterns)

    # The generator is offered release 1.3's voter patterns too and keeps
    # those that pay, which the program applies once, as voter patterns
    def signature(pattern):
        return (tuple(tuple(sorted(chain.items())) for chain in pattern.cells),
                tuple(tuple(sorted(cycle.items())) for cycle in pattern.inputs))

    applied = {signature(pattern) for pattern in patterns}
    repeats = [pattern for pattern in deterministic if signature(pattern) in applied]
    deterministic = [pattern for pattern in deterministic if signature(pattern) not in applied]
    patterns += deterministic
    if options.trial_fill:
        patterns += trial_patterns(plan, random_count, Xorshift64Star(TRIAL_SEED), options.trial_fill)
    else:
        patterns += capture_patterns(plan, random_count, generator)
    scan_section(program, plan, "capture", patterns, 1)

    generator = Xorshift64Star(RESET_SEED)
    resets    = reset_patterns(plan, generator)
    scan_section(program, plan, "reset", resets, len(patterns) + 1)
    if deterministic:
        random = len(patterns) - voters - len(deterministic)
        edges = {}
        for pattern in deterministic:
            edges[len(pattern.inputs) - 1] = edges.get(len(pattern.inputs) - 1, 0) + 1
        notes.append("Patterns: " + pattern_ranges([("voter", voters), ("test generator", len(deterministic)),
                                                     ("random", random), ("reset", len(resets))]) + ".")
        notes.append(f"Test generator patterns from {options.atpg_patterns}: "
                     + ", ".join(f"{count} with {number} capture edge{'s' if number > 1 else ''}"
                                 for number, count in sorted(edges.items()))
                     + f", {len(deterministic)} in all, and {len(repeats)} equal to a voter pattern, "
                       f"which are not applied again.")
    else:
        notes.append(f"Patterns: voter {1}-{voters}, random {voters + 1}-{len(patterns)}, "
                     f"reset {len(patterns) + 1}-{len(patterns) + len(resets)}.")

    chip_reset(program)
    bist(program)
    functional(program, notes, options.functional_wait)
    idcode(program, options.idcode_version)
    return program, notes


def trial_fill_list(text):
    fills = text.split(",")
    unknown = [name for name in fills if name not in TRIAL_FILLS]
    if unknown:
        raise argparse.ArgumentTypeError(f"unknown trial fill {unknown[0]}, expected one of {', '.join(TRIAL_FILLS)}")
    return fills


def version_field(text):
    try:
        version = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number")
    if not 0 <= version <= 0xF:
        raise argparse.ArgumentTypeError(f"IDCODE version {text} does not fit its four bits")
    return version


def capture_list(text):
    try:
        counts = [int(word) for word in text.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a list of capture counts")
    if any(not 1 <= count <= MAX_CAPTURES for count in counts):
        raise argparse.ArgumentTypeError(f"capture counts run from 1 to {MAX_CAPTURES}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Chimes-TMR production test program")
    commands = parser.add_subparsers(dest="command", required=True)

    stimulus = commands.add_parser("program", help="write the stimulus with strobe marks")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--out", required=True)
    stimulus.add_argument("--report")
    stimulus.add_argument("--atpg-patterns", help="pattern file of the test generator")
    stimulus.add_argument("--capture-patterns", type=int, default=8, help="random capture patterns")
    stimulus.add_argument("--no-voter-patterns", dest="voter_patterns", action="store_false")
    stimulus.add_argument("--hold-bist", action="store_true",
                          help="voter patterns load the test generator's held cells with 0")
    stimulus.add_argument("--functional-wait", type=int)
    stimulus.add_argument("--idcode-version", type=version_field, required=True,
                          help="version field of the IDCODE that the last part expects")
    stimulus.add_argument("--trial-fill", type=trial_fill_list,
                          help="fills for a coverage trial, taken in turn from copies, instructions, both and "
                               "random; never for the released program")

    views = commands.add_parser("views", help="write the STIL view and the simulation vectors")
    views.add_argument("--completed", required=True)
    views.add_argument("--chains", required=True)
    views.add_argument("--stil", required=True)
    views.add_argument("--pvec", required=True)
    views.add_argument("--macro-fed", help="good-machine report that lists the macro-fed flops")
    views.add_argument("--summary", help="file for the count of masked bits")

    for name in ("t1-check", "t1-plant"):
        check = commands.add_parser(name, help="bit-by-bit masks of the capture unloads")
        check.add_argument("--program", required=True)
        check.add_argument("--chains", required=True)
        check.add_argument("--macro-fed", required=True)
        if name == "t1-plant":
            check.add_argument("--out", required=True)
        else:
            check.add_argument("--completed", required=True, help="program as the good run completed it")
            check.add_argument("--simulation-log", action="append",
                               help="log of a simulation of the program, which must have passed")

    voter = commands.add_parser("voter-check", help="decisions of the voter patterns in a completed program")
    voter.add_argument("--program", required=True)
    voter.add_argument("--chains", required=True)

    export = commands.add_parser("export-patterns",
                                 help="release 1.3's capture patterns as a test generator pattern file")
    export.add_argument("--chains", required=True)
    export.add_argument("--out", required=True)
    export.add_argument("--capture-patterns", type=int, default=128)
    export.add_argument("--no-voter-patterns", dest="voter_patterns", action="store_false")
    export.add_argument("--captures", type=capture_list, default=[1],
                        help="capture edges of each pattern, taken in turn (such as 1,2,3)")

    test = commands.add_parser("selftest", help="self-test on a made-up chain description")
    test.add_argument("--chains", required=True)
    test.add_argument("--patterns", required=True, help="made-up test generator patterns for those chains")
    test.add_argument("--out", required=True)
    test.add_argument("--idcode-version", type=version_field, required=True)

    options = parser.parse_args()

    if options.command == "t1-check":
        return t1_check(options)
    if options.command == "t1-plant":
        return t1_plant(options)
    if options.command == "selftest":
        return selftest(options)
    if options.command == "voter-check":
        return voter_check(options)
    if options.command == "export-patterns":
        return export_patterns(options)
    if options.command == "program":
        chains = read_chains(options.chains)
        program, notes = build_program(chains, options)
        program.write(options.out, "Chimes-TMR production test program, stimulus")
        if options.report:
            write_parts_report(options.report, program, notes)
        print(f"wrote {options.out}: " + ", ".join(f"{name} {cycles}" for name, cycles in program.cycles.items()))
    elif options.command == "views":
        chains = read_chains(options.chains)
        write_views(options.completed, chains, options.stil, options.pvec, options.macro_fed, options.summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
