#!/usr/bin/env python3
# ============================================================================
# stil_check.py      STIL view against the simulation vectors
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal

# ============================================================================
# Tokens and statements
# ============================================================================

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<line_comment>//[^\n]*)
    | (?P<block_comment>/\*.*?\*/)
    | (?P<annotation>\{\*.*?\*\})
    | (?P<string>"[^"]*")
    | (?P<expression>'[^']*')
    | (?P<punctuation>[{};=])
    | (?P<word>[^\s{};="']+)
""", re.VERBOSE | re.DOTALL)


class StilError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        kind  = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "expression", "punctuation", "annotation"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Statement:
    def __init__(self, head, body, line):
        self.head = head
        self.body = body
        self.line = line

    @property
    def keyword(self):
        return self.head[0][1] if self.head else ""


def parse(tokens):
    statements, position = parse_block(tokens, 0, top=True)
    return statements


def parse_block(tokens, position, top=False):
    statements = []
    head = []
    while position < len(tokens):
        kind, value, line = tokens[position]
        if kind == "annotation":
            if head and head[-1][1] == "Ann" and len(head) == 1:
                head = []
            position += 1
            continue
        if value == ";":
            if head:
                statements.append(Statement(head, None, head[0][2]))
            head = []
            position += 1
        elif value == "{":
            body, position = parse_block(tokens, position + 1)
            statements.append(Statement(head, body, head[0][2] if head else line))
            head = []
        elif value == "}":
            if top:
                raise StilError(f"line {line}: unmatched closing brace")
            if head:
                raise StilError(f"line {line}: statement without ';' before the closing brace")
            return statements, position + 1
        else:
            head.append((kind, value, line))
            position += 1
    if not top:
        raise StilError("file ends inside a block")
    if head:
        raise StilError(f"line {head[0][2]}: statement without ';' at the end")
    return statements, position


def name_of(token):
    kind, value, line = token
    return value[1:-1] if kind == "string" else value


def time_of(expression, line):
    text = expression.strip("'").strip()
    match = re.fullmatch(r"([0-9.]+)\s*(ns|ps|us)?", text)
    if not match:
        raise StilError(f"line {line}: time {expression} not understood")
    value = Decimal(match.group(1))
    unit  = match.group(2) or "ns"
    return value * {"ps": Decimal("0.001"), "ns": Decimal(1), "us": Decimal(1000)}[unit]

# ============================================================================
# STIL model
# ============================================================================


class Stil:
    def __init__(self, statements):
        self.signals    = {}
        self.order      = []
        self.groups     = {}
        self.tables     = {}
        self.procedures = {}
        self.macros     = {}
        self.patterns   = {}
        self.bursts     = {}
        self.exec_burst = None
        for statement in statements:
            keyword = statement.keyword
            if keyword == "STIL" or keyword == "Header" or keyword == "ScanStructures":
                continue
            handler = getattr(self, f"read_{keyword}", None)
            if handler is None:
                raise StilError(f"line {statement.line}: block {keyword} not supported")
            handler(statement)

    def read_Signals(self, statement):
        for entry in statement.body:
            if len(entry.head) != 2 or entry.head[1][1] not in ("In", "Out"):
                raise StilError(f"line {entry.line}: signal declaration not understood")
            name = name_of(entry.head[0])
            self.signals[name] = entry.head[1][1]
            self.order.append(name)

    def read_SignalGroups(self, statement):
        for entry in statement.body:
            if len(entry.head) != 3 or entry.head[1][1] != "=":
                raise StilError(f"line {entry.line}: signal group not understood")
            members = re.findall(r'"([^"]+)"', entry.head[2][1])
            for member in members:
                if member not in self.signals:
                    raise StilError(f"line {entry.line}: group names unknown signal {member}")
            self.groups[name_of(entry.head[0])] = members

    def read_Timing(self, statement):
        for table in statement.body:
            if table.keyword != "WaveformTable":
                raise StilError(f"line {table.line}: {table.keyword} in Timing not supported")
            name = name_of(table.head[1])
            period = None
            waves = {}
            for entry in table.body:
                if entry.keyword == "Period":
                    period = time_of(entry.head[1][1], entry.line)
                elif entry.keyword == "Waveforms":
                    for wave in entry.body:
                        for signal in self.members(name_of(wave.head[0]), wave.line):
                            waves[signal] = self.read_waveform(wave)
                else:
                    raise StilError(f"line {entry.line}: {entry.keyword} in a waveform table not supported")
            if period is None:
                raise StilError(f"line {table.line}: waveform table {name} has no period")
            self.tables[name] = (period, waves)

    @staticmethod
    def read_waveform(wave):
        by_character = {}
        for wfc_set in wave.body:
            characters = wfc_set.keyword
            events = {character: [] for character in characters}
            for event in wfc_set.body:
                if len(event.head) != 2 or event.head[0][0] != "expression":
                    raise StilError(f"line {event.line}: waveform event not understood")
                at = time_of(event.head[0][1], event.line)
                choices = event.head[1][1].split("/")
                if len(choices) == 1:
                    choices = choices * len(characters)
                if len(choices) != len(characters):
                    raise StilError(f"line {event.line}: {len(choices)} events for {len(characters)} characters")
                for character, choice in zip(characters, choices):
                    events[character].append((at, choice))
            by_character.update(events)
        return by_character

    def read_Procedures(self, statement):
        for procedure in statement.body:
            self.procedures[name_of(procedure.head[0])] = procedure.body

    def read_MacroDefs(self, statement):
        for macro in statement.body:
            self.macros[name_of(macro.head[0])] = macro.body

    def read_PatternBurst(self, statement):
        names = []
        for entry in statement.body:
            if entry.keyword != "PatList":
                raise StilError(f"line {entry.line}: {entry.keyword} in a burst not supported")
            names += [name_of(item.head[0]) for item in entry.body]
        self.bursts[name_of(statement.head[1])] = names

    def read_PatternExec(self, statement):
        for entry in statement.body:
            if entry.keyword != "PatternBurst":
                raise StilError(f"line {entry.line}: {entry.keyword} in PatternExec not supported")
            self.exec_burst = name_of(entry.head[1])

    def read_Pattern(self, statement):
        self.patterns[name_of(statement.head[1])] = statement.body

    def members(self, name, line):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"line {line}: unknown signal or group {name}")

# ============================================================================
# Expansion to cycles
# ============================================================================


class Expander:
    """Walks the burst and yields (table, characters) for every cycle."""

    def __init__(self, stil):
        self.stil   = stil
        self.table  = None
        self.state  = {name: None for name in stil.order}
        self.cycles = []
        self.pattern = None
        self.pattern_of = []

    def run(self):
        if self.stil.exec_burst not in self.stil.bursts:
            raise StilError("PatternExec names no known burst")
        for name in self.stil.bursts[self.stil.exec_burst]:
            if name not in self.stil.patterns:
                raise StilError(f"burst names unknown pattern {name}")
            self.pattern = name
            self.block(self.stil.patterns[name], None)
        return self.cycles

    def block(self, statements, parameters):
        for statement in statements:
            self.statement(statement, parameters)

    def statement(self, statement, parameters):
        keyword = statement.keyword
        if keyword == "W":
            name = name_of(statement.head[1])
            if name not in self.stil.tables:
                raise StilError(f"line {statement.line}: unknown waveform table {name}")
            self.table = name
        elif keyword == "V":
            self.assign(statement.body, parameters)
            self.emit(statement.line)
        elif keyword == "C":
            self.assign(statement.body, parameters)
        elif keyword == "Loop":
            for _ in range(int(statement.head[1][1])):
                self.block(statement.body, parameters)
        elif keyword == "Shift":
            self.shift(statement, parameters)
        elif keyword in ("Call", "Macro"):
            name = name_of(statement.head[1])
            table = self.stil.procedures if keyword == "Call" else self.stil.macros
            if name not in table:
                raise StilError(f"line {statement.line}: unknown {keyword.lower()} {name}")
            arguments = {}
            for entry in statement.body or []:
                if len(entry.head) != 3 or entry.head[1][1] != "=":
                    raise StilError(f"line {entry.line}: argument not understood")
                arguments[name_of(entry.head[0])] = list(entry.head[2][1])
            saved = self.table
            self.block(table[name], arguments)
            if keyword == "Call":
                self.table = saved
            for name_left, data in arguments.items():
                if data:
                    raise StilError(f"line {statement.line}: {len(data)} characters of {name_left} left unused")
        else:
            raise StilError(f"line {statement.line}: statement {keyword} not supported")

    def assign(self, entries, parameters):
        for entry in entries:
            if len(entry.head) != 3 or entry.head[1][1] != "=":
                raise StilError(f"line {entry.line}: vector assignment not understood")
            target  = name_of(entry.head[0])
            members = self.stil.members(target, entry.line)
            data    = entry.head[2][1]
            if data == "#" * len(data):
                if parameters is None or target not in parameters:
                    raise StilError(f"line {entry.line}: '#' for {target} without data")
                source = parameters[target]
                if len(source) < len(members):
                    raise StilError(f"line {entry.line}: data of {target} ran out")
                data = "".join(source.pop(0) for _ in members)
            if len(data) != len(members):
                raise StilError(f"line {entry.line}: {len(data)} characters for {len(members)} signals")
            for signal, character in zip(members, data):
                self.state[signal] = character

    def shift(self, statement, parameters):
        hashed = []
        for vector in statement.body:
            if vector.keyword != "V":
                raise StilError(f"line {vector.line}: only V is supported inside Shift")
            for entry in vector.body:
                if entry.head[2][1].startswith("#"):
                    hashed.append(name_of(entry.head[0]))
        lengths = {len(parameters.get(name, [])) for name in hashed}
        if len(lengths) != 1:
            raise StilError(f"line {statement.line}: scan data of unequal lengths {sorted(lengths)}")
        for _ in range(lengths.pop()):
            self.block(statement.body, parameters)

    def emit(self, line):
        if self.table is None:
            raise StilError(f"line {line}: vector before any waveform table")
        missing = [name for name, value in self.state.items() if value is None]
        if missing:
            raise StilError(f"line {line}: vector leaves {missing[0]} without a value")
        self.cycles.append((self.table, tuple(self.state[name] for name in self.stil.order), line))
        self.pattern_of.append(self.pattern)

# ============================================================================
# Cycle events
# ============================================================================


def input_events(events):
    """Drive events of one cycle with repeated levels dropped."""
    kept = []
    for at, event in sorted(events, key=lambda item: item[0]):
        if event not in ("D", "U"):
            raise StilError(f"drive event {event} not supported")
        if kept and kept[-1][1] == event:
            continue
        kept.append((at, event))
    return tuple(kept)


def output_expect(events):
    """The compare of one cycle: (character, strobe time)."""
    compares = [(at, event) for at, event in events if event in ("L", "H")]
    if len(compares) > 1:
        raise StilError("more than one compare event in a cycle")
    if compares:
        return (compares[0][1], compares[0][0])
    if any(event not in ("X",) for at, event in events):
        raise StilError(f"output event not supported: {events}")
    return ("X", None)


def stil_cycles(path):
    with open(path) as handle:
        stil = Stil(parse(tokenize(handle.read())))
    cycles = Expander(stil).run()
    cache = {}
    result = []
    for table, characters, line in cycles:
        period, waves = stil.tables[table]
        row = [period]
        for signal, character in zip(stil.order, characters):
            key = (table, signal, character)
            if key not in cache:
                if signal not in waves or character not in waves[signal]:
                    raise StilError(f"line {line}: no waveform for {signal} '{character}' in {table}")
                events = waves[signal][character]
                if stil.signals[signal] == "In":
                    cache[key] = input_events(events)
                else:
                    cache[key] = output_expect(events)
            row.append(cache[key])
        result.append((tuple(row), f"STIL line {line}"))
    return stil.order, result

# ============================================================================
# Vector file
# ============================================================================


def pvec_cycles(path):
    timings = {}
    inputs = outputs = None
    result = []
    section = None
    cache = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if section == "signals":
                if words[0] == "input":
                    inputs = words[1:]
                elif words[0] == "output":
                    outputs = words[1:]
                elif words == ["end"]:
                    section = None
                else:
                    raise StilError(f"{path}:{number}: unparsed signal line")
                continue
            if section == "timing":
                timing = timings[current]
                if words[0] == "pulse":
                    for signal in words[1:-2]:
                        timing["pulse"][signal] = (Decimal(words[-2]), Decimal(words[-1]))
                elif words[0] == "nrz":
                    for signal in words[1:-1]:
                        timing["nrz"][signal] = Decimal(words[-1])
                elif words[0] == "strobe":
                    timing["strobe"] = Decimal(words[1])
                elif words == ["end"]:
                    section = None
                else:
                    raise StilError(f"{path}:{number}: unparsed timing line")
                continue
            if words == ["pvec", "1"] or words[0] in ("segment", "pattern"):
                continue
            if words == ["signals"]:
                section = "signals"
            elif words[0] == "timing":
                current = words[1]
                timings[current] = {"period": Decimal(words[2]), "pulse": {}, "nrz": {}, "strobe": None}
                section = "timing"
            elif words[0] in ("V", "R"):
                count = int(words[1]) if words[0] == "R" else 1
                name, drives, expects = words[-3:]
                timing = timings[name]
                row = [timing["period"]]
                for signal, character in zip(inputs, drives):
                    key = (name, signal, character)
                    if key not in cache:
                        level = {"0": "D", "1": "U"}[character]
                        if signal in timing["pulse"]:
                            rise, fall = timing["pulse"][signal]
                            events = [(Decimal(0), "D")] + ([(rise, "U"), (fall, "D")] if character == "1" else [])
                        else:
                            events = [(timing["nrz"].get(signal, Decimal(0)), level)]
                        cache[key] = input_events(events)
                    row.append(cache[key])
                for character in expects:
                    if character not in "LHX":
                        raise StilError(f"{path}:{number}: expect {character} in a completed program")
                    row.append((character, timing["strobe"] if character != "X" else None))
                if len(drives) != len(inputs) or len(expects) != len(outputs):
                    raise StilError(f"{path}:{number}: vector width differs from the signals")
                for _ in range(count):
                    result.append((tuple(row), f"{path}:{number}"))
            else:
                raise StilError(f"{path}:{number}: unparsed line")
    return inputs + outputs, result

# ============================================================================
# Compare
# ============================================================================


def compare(stil_path, pvec_path, limit=20):
    stil_order, stil_rows = stil_cycles(stil_path)
    pvec_order, pvec_rows = pvec_cycles(pvec_path)
    if stil_order != pvec_order:
        return [f"signal order differs: STIL {stil_order[:4]}..., vectors {pvec_order[:4]}..."], 0
    names = ["period"] + stil_order
    problems = []
    if len(stil_rows) != len(pvec_rows):
        problems.append(f"STIL expands to {len(stil_rows)} cycles, the vector file has {len(pvec_rows)}")
    for cycle, ((stil_row, stil_where), (pvec_row, pvec_where)) in enumerate(zip(stil_rows, pvec_rows)):
        if stil_row == pvec_row:
            continue
        for name, left, right in zip(names, stil_row, pvec_row):
            if left != right:
                problems.append(f"cycle {cycle} {name}: STIL {left} ({stil_where}), vectors {right} ({pvec_where})")
                if len(problems) >= limit:
                    return problems, len(pvec_rows)
    return problems, len(pvec_rows)

# ============================================================================
# IDCODE
# ============================================================================


def idcode_compares(stil_path, pattern="idcode", port="tdo"):
    """The compared characters of one output over one pattern, in order."""
    with open(stil_path) as handle:
        stil = Stil(parse(tokenize(handle.read())))
    expander = Expander(stil)
    cycles = expander.run()
    if pattern not in expander.pattern_of:
        raise StilError(f"no pattern {pattern} in the burst")
    if port not in stil.order:
        raise StilError(f"no signal {port}")
    column = stil.order.index(port)
    bits = []
    for (table, characters, line), name in zip(cycles, expander.pattern_of):
        if name != pattern:
            continue
        waves = stil.tables[table][1]
        character = characters[column]
        if port not in waves or character not in waves[port]:
            raise StilError(f"line {line}: no waveform for {port} '{character}' in {table}")
        expect, _ = output_expect(waves[port][character])
        if expect != "X":
            bits.append(expect)
    return bits


def idcode_check(stil_path, version, fields):
    expected = version << 28 | fields
    bits = idcode_compares(stil_path)
    if len(bits) != 32:
        print(f"IDCODE CHECK FAIL: the idcode pattern compares {len(bits)} tdo bits, expected 32")
        return 1
    value = sum(1 << index for index, bit in enumerate(bits) if bit == "H")
    print(f"idcode pattern: tdo compares {''.join(reversed(bits))} (bit 31 first), {value:#010x}")
    if value != expected:
        print(f"IDCODE CHECK FAIL: the STIL view expects {value:#010x}, the level's IDCODE is {expected:#010x}")
        return 1
    print(f"IDCODE CHECK PASS: the STIL view expects {expected:#010x}, version field {version:#x}")
    return 0

# ============================================================================
# Planted faults
# ============================================================================


def plant_vector(source, target):
    """Flips one drive character of a plain vector in the BIST pattern."""
    text = open(source).read()
    start = text.index('Pattern "bist"')
    match = re.compile(r"all_inputs = ([01]+);").search(text, start)
    position = match.start(1) + 5
    flipped = "1" if text[position] == "0" else "0"
    open(target, "w").write(text[:position] + flipped + text[position + 1:])
    print(f"planted: character {position} of {source} changed to {flipped}")


def plant_scan(source, target):
    """Flips one scan-in character of the first load_unload call."""
    text = open(source).read()
    match = re.compile(r'Call "load_unload" \{\s*"[^"]+" = ([01]+);').search(text)
    position = match.start(1) + 100
    flipped = "1" if text[position] == "0" else "0"
    open(target, "w").write(text[:position] + flipped + text[position + 1:])
    print(f"planted: scan data character {position} of {source} changed to {flipped}")


def plant_capture(source, target):
    """Flips spi_mosi in a capture cycle, a later one of a multi-capture pattern if any."""
    text = open(source).read()
    group = re.search(r"all_inputs\s*=\s*'([^']*)'", text)
    order = re.findall(r'"([^"]+)"', group.group(1))
    scan_en, mosi = order.index("scan_en"), order.index("spi_mosi")
    start = text.index('Pattern "capture"')
    end = text.find("Pattern ", start + 1)
    vectors = list(re.compile(r"all_inputs = ([01]+);").finditer(text, start, end if end > 0 else len(text)))
    low = [number for number, match in enumerate(vectors) if match.group(1)[scan_en] == "0"]
    later = [number for number in low if number - 1 in low]
    if not low:
        raise SystemExit(f"{source}: no capture cycle with scan_en low")
    chosen = vectors[(later or low)[0]]
    position = chosen.start(1) + mosi
    flipped = "1" if text[position] == "0" else "0"
    open(target, "w").write(text[:position] + flipped + text[position + 1:])
    kind = "a later capture cycle of a multi-capture pattern" if later else "a single-capture pattern"
    print(f"planted: spi_mosi changed to {flipped} in {kind} of {target}")


def plant_idcode(source, target):
    """Turns over the last tdo compare of the idcode pattern, bit 31 of the version field."""
    text = open(source).read()
    group = re.search(r"all_outputs\s*=\s*'([^']*)'", text)
    if group is None:
        raise SystemExit(f"{source}: no all_outputs group")
    order = re.findall(r'"([^"]+)"', group.group(1))
    tdo = order.index("tdo")
    start = text.index('Pattern "idcode"')
    end = text.find("Pattern ", start + 1)
    vectors = [match for match in re.compile(r"all_outputs = ([LHX]+);").finditer(text, start, end if end > 0 else len(text))
               if match.group(1)[tdo] in "LH"]
    if not vectors:
        raise SystemExit(f"{source}: no tdo compare in the idcode pattern")
    position = vectors[-1].start(1) + tdo
    flipped = "H" if text[position] == "L" else "L"
    open(target, "w").write(text[:position] + flipped + text[position + 1:])
    print(f"planted: the last tdo compare of the idcode pattern changed to {flipped} in {target}")


def plant_time(source, target):
    """Moves clk's rising edge in the scan waveform table by 2 ns."""
    text = open(source).read()
    start = text.index('WaveformTable "scan"')
    match = re.compile(r'"clk"\s*\{ 01 \{ \'0ns\' D; \'10ns\' D/U;').search(text, start)
    position = text.index("'10ns'", match.start())
    open(target, "w").write(text[:position] + "'12ns'" + text[position + 6:])
    print(f"planted: clk rises at 12 ns in the scan table of {target}")

# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Compare a STIL view with a vector file, cycle by cycle")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("stil")
    check.add_argument("pvec")
    for name in ("plant-vector", "plant-scan", "plant-time", "plant-capture", "plant-idcode"):
        plant = commands.add_parser(name)
        plant.add_argument("source")
        plant.add_argument("target")
    idcode = commands.add_parser("idcode", help="the IDCODE that the idcode pattern expects on tdo")
    idcode.add_argument("stil")
    idcode.add_argument("--version", type=lambda text: int(text, 0), required=True)
    idcode.add_argument("--fields", type=lambda text: int(text, 0), default=0x0CE31001,
                        help="the IDCODE below its version field")
    options = parser.parse_args()

    if options.command == "plant-vector":
        plant_vector(options.source, options.target)
        return 0
    if options.command == "plant-scan":
        plant_scan(options.source, options.target)
        return 0
    if options.command == "plant-time":
        plant_time(options.source, options.target)
        return 0
    if options.command == "plant-capture":
        plant_capture(options.source, options.target)
        return 0
    if options.command == "plant-idcode":
        plant_idcode(options.source, options.target)
        return 0
    if options.command == "idcode":
        try:
            return idcode_check(options.stil, options.version, options.fields)
        except (StilError, OSError, ValueError, KeyError) as error:
            print(f"IDCODE CHECK FAIL: {error}")
            return 1

    try:
        problems, cycles = compare(options.stil, options.pvec)
    except (StilError, OSError, ValueError, KeyError) as error:
        print(f"STIL CHECK FAIL: {error}")
        return 1
    if problems:
        for problem in problems:
            print(problem)
        print(f"STIL CHECK FAIL: {len(problems)}{'+' if len(problems) >= 20 else ''} differences")
        return 1
    print(f"STIL CHECK PASS: {cycles} cycles agree in drive events, expected values and strobe times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
