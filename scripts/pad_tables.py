#!/usr/bin/env python3
# ============================================================================
# pad_tables.py      Table ranges of the kit's three-state pads
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
LOAD_VARIABLE = "total_output_net_capacitance"


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'''
    (?P<space>    [ \t\r\n]+ | \\\r?\n )
  | (?P<comment>  /\*.*?\*/ | //[^\n]* )
  | (?P<string>   "(?:[^"\\\n]|\\.)*" )
  | (?P<punct>    [(){}:;,] )
  | (?P<word>     [^ \t\r\n(){}:;,"\\]+ )
''', re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("value", value[1:-1], line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind):
        token = self.tokens[self.index]
        if token[0] == "end" and kind != "end":
            raise LibertyError(f"{self.path}:{token[2]}: unexpected end of file")
        if token[0] != kind:
            raise LibertyError(f"{self.path}:{token[2]}: expected {kind!r}, found {token[1] or token[0]!r}")
        self.index += 1
        return token

    def statements(self, group, closing):
        while self.peek()[0] != closing:
            self.statement(group)

    def end_of_statement(self, line):
        # A line end may stand for the semicolon, as the timer allows
        if self.peek()[0] == ";":
            self.take(";")
        elif self.peek()[2] == line:
            self.take(";")

    def statement(self, group):
        _, name, line = self.take("value")

        # Simple attribute
        if self.peek()[0] == ":":
            self.take(":")
            words = [self.take("value")[1]]
            while self.peek()[0] == "value" and self.peek()[2] == line:
                words.append(self.take("value")[1])
            self.end_of_statement(line)
            group.attributes.setdefault(name, []).append(" ".join(words))
            return

        # Group or complex attribute
        self.take("(")
        args = []
        while self.peek()[0] != ")":
            args.append(self.take("value")[1])
            if self.peek()[0] == ",":
                self.take(",")
        line_end = self.take(")")[2]
        if self.peek()[0] == "{":
            self.take("{")
            child = Group(name, args)
            self.statements(child, "}")
            self.take("}")
            group.groups.append(child)
        else:
            self.end_of_statement(line_end)
            group.attributes.setdefault(name, []).append(args)


def read_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}") from None
    parser = Parser(tokenize(text, path), path)
    root = Group("file", [])
    parser.statements(root, "end")
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise LibertyError(f"{path}: expected exactly one library group")
    return libraries[0]


def numbers(args, where):
    try:
        return [float(item) for arg in args for item in arg.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {args}") from None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            raise LibertyError(f"{where}: table {group.kind} names no known template")
        variables = [template.attribute(f"variable_{axis}") for axis in (1, 2)]
        if LOAD_VARIABLE not in variables:
            raise LibertyError(f"{where}: table {group.kind} has no load axis")
        load_axis = variables.index(LOAD_VARIABLE) + 1
        indexes = []
        for axis in (1, 2):
            source = group if f"index_{axis}" in group.attributes else template
            indexes.append(numbers(source.attribute(f"index_{axis}"), where))
        rows = [numbers([row], where) for row in group.attribute("values", [])]
        if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
            raise LibertyError(f"{where}: table {group.kind} does not match its indexes")
        if load_axis == 1:
            rows = [list(column) for column in zip(*rows)]
        self.kind = group.kind
        self.loads = indexes[load_axis - 1]
        self.rows = rows

    def top(self):
        return self.loads[-1]

    def slope(self):
        # Linear extension of the last segment, as the timer applies it
        # beyond the top index; the steepest input-slew row is taken
        low, high = self.loads[-2], self.loads[-1]
        return max((row[-1] - row[-2]) / (high - low) for row in self.rows)

    def at_top(self):
        return max(row[-1] for row in self.rows)


def pad_pins(cell):
    for pin in cell.children("pin"):
        direction = pin.attribute("direction", "")
        if pin.attribute("three_state") is None:
            continue
        if direction == "output":
            yield pin, "three-state"
        elif direction == "inout":
            yield pin, "bidirectional"


def survey(path, board_load):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    rows = []
    for cell in library.children("cell"):
        for pin, kind in pad_pins(cell):
            where = f"{path}: {cell.args[0]}/{pin.args[0]}"
            tables = []
            arcs = {}
            for timing in pin.children("timing"):
                timing_type = timing.attribute("timing_type", "combinational")
                for group in timing.groups:
                    if group.kind in DELAY_TABLES + TRANSITION_TABLES:
                        table = Table(group, templates, where)
                        tables.append(table)
                        arcs.setdefault(timing_type, []).append(table)
            if not tables:
                raise LibertyError(f"{where}: no delay or transition table")
            # The timer takes the rise or fall capacitance where the pin has one
            try:
                capacitance = max(float(pin.attribute(name)) for name in
                                  ("capacitance", "rise_capacitance", "fall_capacitance")
                                  if pin.attribute(name) is not None)
                max_capacitance = float(pin.attribute("max_capacitance"))
            except (TypeError, ValueError):
                raise LibertyError(f"{where}: capacitance or max_capacitance missing") from None
            load = board_load + capacitance
            data_arc = arcs.get("combinational", [])
            delays = [table for table in data_arc if table.kind in DELAY_TABLES]
            transitions = [table for table in data_arc if table.kind in TRANSITION_TABLES]
            if not delays or not transitions:
                raise LibertyError(f"{where}: no combinational delay and transition tables")
            top = min(table.top() for table in tables)
            delay_slope = max(table.slope() for table in delays)
            transition_slope = max(table.slope() for table in transitions)
            beyond = max(load - top, 0.0)
            rows.append({
                "cell": cell.args[0],
                "kind": kind,
                "delay_top": min(table.top() for table in tables if table.kind in DELAY_TABLES),
                "transition_top": min(table.top() for table in tables if table.kind in TRANSITION_TABLES),
                "top": top,
                "capacitance": capacitance,
                "max_capacitance": max_capacitance,
                "load": load,
                "delay_at_top": max(table.at_top() for table in delays),
                "delay_slope": delay_slope,
                "delay_beyond": delay_slope * beyond,
                "transition_slope": transition_slope,
                "transition_beyond": transition_slope * beyond,
            })
    if not rows:
        raise LibertyError(f"{path}: no three-state or bidirectional pad cell")
    return rows


# ----------------------------------------------------------------------------
# Corners and board load from the sign-off configuration
# ----------------------------------------------------------------------------

def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LibertyError(f"{path}: {error}") from None


def expand(path):
    expanded = os.path.expandvars(path)
    if "$" in expanded:
        raise LibertyError(f"{path}: variable not set")
    return expanded


def configuration(config_path):
    # Included paths count from the project's root, the working directory
    config = read_toml(config_path)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_toml(include)
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)

    corners = []
    for corner in config.get("corner", []):
        io_libs = [lib for lib in corner.get("extra_lib", []) if "sg13g2_io" in lib]
        if len(io_libs) != 1:
            raise LibertyError(f"{config_path}: corner {corner.get('name')} names {len(io_libs)} IO Liberty files")
        corners.append((corner["name"], expand(io_libs[0])))
    if not corners:
        raise LibertyError(f"{config_path}: no corner")

    loads = [port["load_ff"] for port in config.get("timing", {}).get("port", [])
             if "load_ff" in port and any(fnmatch.fnmatch("tdo", name) for name in port.get("name", []))]
    if not loads:
        raise LibertyError(f"{config_path}: no board load for tdo")
    return corners, max(loads) / 1000.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

COLUMNS = (
    ("cell",              24, None, "Cell"),
    ("kind",              13, None, "Kind"),
    ("delay_top",          7, 2,    "Delay"),
    ("transition_top",     7, 2,    "Trans"),
    ("capacitance",        7, 4,    "Pin"),
    ("max_capacitance",    7, 4,    "Max"),
    ("load",               7, 4,    "Load"),
    ("delay_at_top",       7, 3,    "D@top"),
    ("delay_slope",        7, 4,    "dD/dC"),
    ("delay_beyond",       7, 4,    "+D"),
    ("transition_slope",   7, 4,    "dT/dC"),
    ("transition_beyond",  7, 4,    "+T"),
)


def print_corner(name, path, rows):
    print(f"{name}  {path}")
    print("  " + " ".join(title.ljust(width) if digits is None else title.rjust(width)
                          for _, width, digits, title in COLUMNS))
    for row in rows:
        print("  " + " ".join(row[key].ljust(width) if digits is None else f"{row[key]:{width}.{digits}f}"
                              for key, width, digits, _ in COLUMNS))
    print()


def main():
    parser = argparse.ArgumentParser(
        description="Lists the load range, pin capacitance and max_capacitance of every three-state "
                    "and bidirectional pad cell in the IO Liberty of each sign-off corner, and the "
                    "delay and transition added beyond the table top at the board load. Loads in pF, "
                    "times in ns.")
    parser.add_argument("--config", default="signoff/chimes.toml",
                        help="sign-off configuration giving the corners and the board load")
    parser.add_argument("--board-load", type=float,
                        help="board load in pF (default: the configuration's load on tdo)")
    parser.add_argument("liberty", nargs="*",
                        help="IO Liberty files to read instead of the configuration's corners")
    options = parser.parse_args()

    try:
        if options.liberty:
            corners = [(os.path.basename(path), path) for path in options.liberty]
            board_load = options.board_load
            if board_load is None:
                _, board_load = configuration(options.config)
        else:
            corners, board_load = configuration(options.config)
            if options.board_load is not None:
                board_load = options.board_load

        print(f"Board load {board_load:g} pF. Delay and Trans: top load index of the pad pin's delay and "
              f"transition tables. Pin: largest of the pad pin's capacitance, rise_capacitance and "
              f"fall_capacitance. Load: board load plus Pin. D@top: largest delay at the top "
              f"index. dD/dC, dT/dC: slope of the last table segment, ns/pF. +D, +T: extrapolated beyond "
              f"the top at Load, ns.\n")
        failed = False
        for name, path in corners:
            try:
                rows = survey(path, board_load)
            except LibertyError as error:
                print(f"ERROR {error}", file=sys.stderr)
                failed = True
                continue
            print_corner(name, path, rows)
            over = [row["cell"] for row in rows if row["load"] > row["top"] and not math.isclose(row["load"], row["top"])]
            print(f"  {len(over)} of {len(rows)} cells are driven beyond their table top at {name}\n")
    except LibertyError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
