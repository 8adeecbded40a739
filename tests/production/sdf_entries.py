#!/usr/bin/env python3
# ============================================================================
# sdf_entries.py      SDF entries without a landing in the run's models
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = ("iopath", "interconnect", "timingcheck", "empty-value")

CHECK_KEYWORDS = {
    "SETUP":    ("setup", "setuphold"),    "HOLD":    ("hold", "setuphold"),  "SETUPHOLD": ("setuphold",),
    "RECOVERY": ("recovery", "recrem"),    "REMOVAL": ("removal", "recrem"),  "RECREM":    ("recrem",),
    "WIDTH":    ("width",),                "PERIOD":  ("period",),            "SKEW":      ("skew",),
    "NOCHANGE": ("nochange",),
}


def fail(message):
    sys.exit(f"sdf_entries.py: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Conditional text as the run compiles it, with only DEFINES set
def preprocess(text, defines):
    kept = []
    stack = []
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words else ""
        if directive in ("`ifdef", "`ifndef"):
            active = all(stack) if stack else True
            stack.append(active and ((words[1] in defines) == (directive == "`ifdef")))
            continue
        if directive == "`else":
            if not stack:
                fail("`else without `ifdef")
            outer = all(stack[:-1]) if len(stack) > 1 else True
            stack[-1] = outer and not stack[-1]
            continue
        if directive == "`endif":
            stack.pop()
            continue
        if all(stack):
            kept.append(line)
    return "\n".join(kept)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " if match.group(0).startswith("/*") else "", text, flags=re.DOTALL)


class Model:
    def __init__(self, name, is_cell, source):
        self.name    = name
        self.is_cell = is_cell
        self.source  = source
        self.ports   = {}
        self.paths   = set()
        self.checks  = set()
        self.constant_paths = {}
        self.has_function = True


def names_of(text):
    text = re.sub(r"\[[^\]]*\]", " ", text)
    text = re.sub(r"\b(posedge|negedge|edge)\b", " ", text)
    return [word for word in re.split(r"[\s,+\-]+", text) if re.fullmatch(r"[A-Za-z_]\w*", word)]


def read_specify(model, block):
    for statement in block.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        check = re.match(r"\$(\w+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if check:
            arguments = [argument.split("&&&")[0] for argument in check.group(2).split(",")[:2]]
            signals = [names_of(argument) for argument in arguments]
            first = signals[0][0] if signals and signals[0] else ""
            second = signals[1][0] if len(signals) > 1 and signals[1] else first
            model.checks.add((check.group(1), first, second))
            continue
        statement = re.sub(r"^(if\s*\(.*?\)|ifnone)\s*", "", statement, flags=re.DOTALL)
        path = re.match(r"\((.*?)([*=])>(.*)\)\s*=", statement, re.DOTALL)
        if path is None:
            continue
        inputs = names_of(path.group(1))
        target = path.group(3).strip()
        constant = None
        if target.startswith("("):
            target, data = (target[1:].split(":", 1) + [""])[:2]
            constant = re.match(r"\s*1'b([01])\s*\)?\s*$", data)
        for source in inputs:
            for output in names_of(target):
                model.paths.add((source, output))
                if constant:
                    model.constant_paths[(source, output)] = constant.group(1)


def read_models(paths, defines):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(preprocess(handle.read(), defines))
        in_cell = False
        for match in re.finditer(r"`celldefine|`endcelldefine|\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            token = match.group(0)
            if token == "`celldefine":
                in_cell = True
                continue
            if token == "`endcelldefine":
                in_cell = False
                continue
            model = Model(match.group(1), in_cell, path)
            body = match.group(2)
            for direction, declared in re.findall(r"\b(input|output|inout)\b([^;)]*?)(?=;|\)\s*;|\binput\b|\boutput\b|\binout\b)", body):
                for name in names_of(re.sub(r"\b(wire|logic|reg|signed)\b", " ", declared)):
                    model.ports[name] = direction
            for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.DOTALL):
                read_specify(model, block)
            statements = re.sub(r"\b(input|output|inout|timeunit|timeprecision)\b[^;]*;", "", body.split(";", 1)[-1])
            model.has_function = bool(statements.strip())
            if model.name in models:
                fail(f"{model.name} is defined in {models[model.name].source} and {path}")
            models[model.name] = model
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    if re.search(r"\bmodule\s+\w+", text) is None:
        fail(f"{path} holds no module")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.MULTILINE | re.DOTALL):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.DOTALL)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\((?:posedge|negedge)\s+[^()\s]+\)|\([^()]*\)|[^\s()]+")


class Entry:
    def __init__(self, kind, line, celltype, instance, ports, values):
        self.kind     = kind
        self.line     = line
        self.celltype = celltype
        self.instance = instance
        self.ports    = ports
        self.values   = values


def pin_reference(text):
    text = re.sub(r"^\((?:posedge|negedge)\s+(.*)\)$", r"\1", text.strip())
    parts = re.split(r"(?<!\\)/", text)
    if len(parts) == 1:
        return "", unescape(parts[0])
    return unescape("/".join(parts[:-1])), unescape(parts[-1])


def read_sdf(path):
    entries = []
    celltype = None
    instance = None
    cells = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            match = re.match(r'\(CELLTYPE\s+"([^"]+)"\)', stripped)
            if match:
                celltype = match.group(1)
                cells += 1
                continue
            match = re.match(r"\(INSTANCE\s*(\S*?)\)$", stripped)
            if match:
                instance = unescape(match.group(1))
                continue
            match = re.match(r"\((IOPATH|INTERCONNECT|[A-Z]+)\s+(.*)$", stripped)
            if match is None:
                continue
            keyword = match.group(1)
            if keyword == "IOPATH":
                kind = "iopath"
            elif keyword == "INTERCONNECT":
                kind = "interconnect"
            elif keyword in CHECK_KEYWORDS:
                kind = "timingcheck"
            else:
                continue
            tokens = TOKEN.findall(match.group(2))
            ports = [token for token in tokens if not token.startswith("(") or re.match(r"\((posedge|negedge)\s", token)]
            values = [token[1:-1] for token in tokens if token.startswith("(") and not re.match(r"\((posedge|negedge)\s", token)]
            if kind == "timingcheck":
                ports = [keyword] + ports
            entries.append(Entry(kind, number, celltype, instance, ports, values))
    if cells == 0:
        fail(f"{path} holds no CELL")
    return entries


# Empty components of the selected column. Each either keeps the value that
# an entry beside it gives for the same path, or stands for an output edge
# that the model's path never makes, such as Q rising at a reset.
def empty_values(entries, column, models, instances):
    index = {"min": 0, "typ": 1, "max": 2}[column]
    filled = defaultdict(set)
    empty = []
    for entry in entries:
        if entry.kind != "iopath":
            continue
        key = (entry.instance, tuple(entry.ports))
        for position, value in enumerate(entry.values):
            fields = value.split(":")
            selected = fields[index] if len(fields) == 3 else fields[0]
            if selected.strip():
                filled[key].add(position)
            else:
                empty.append((entry, position))
    verdicts = []
    for entry, position in empty:
        if position in filled[(entry.instance, tuple(entry.ports))]:
            verdicts.append((entry, position, "beside"))
            continue
        model = models.get(instances.get(entry.instance, ("",))[0])
        source, output = (base(pin_reference(port)[1]) for port in entry.ports[:2])
        constant = model.constant_paths.get((source, output)) if model else None
        if len(entry.values) == 2 and constant is not None and position == int(constant == "1"):
            verdicts.append((entry, position, "no-edge"))
        else:
            verdicts.append((entry, position, None))
    return verdicts


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# An interconnect lands only on a port of a cell, a module inside
# `celldefine, and a top port as its load is the bench's own net. A path
# or check lands only where the cell's model has one between the same pins.
def landing(entry, models, instances):
    if entry.kind == "interconnect":
        scope, pin = pin_reference(entry.ports[1])
        if scope == "":
            return None
        if scope not in instances:
            return ("load-not-found", "-", f"no instance {scope} in the netlist")
        cell = instances[scope][0]
        if cell not in models:
            return ("no-model", cell, f"no model of {cell}")
        model = models[cell]
        if not model.is_cell:
            if not model.has_function:
                return ("load-without-function", cell, f"{cell} is an empty module outside `celldefine")
            return ("load-not-a-cell", cell, f"{cell} is a behavioural module outside `celldefine")
        if base(pin) not in model.ports:
            return ("no-model-port", cell, f"{cell} has no port {pin}")
        return None
    if not entry.instance:
        return None
    if entry.instance not in instances:
        return ("cell-not-found", entry.celltype, f"no instance {entry.instance} in the netlist")
    cell = instances[entry.instance][0]
    if cell != entry.celltype:
        return ("celltype-mismatch", entry.celltype, f"the netlist has {cell}")
    if cell not in models:
        return ("no-model", cell, f"no model of {cell}")
    model = models[cell]
    if entry.kind == "iopath":
        source, output = (base(pin_reference(port)[1]) for port in entry.ports[:2])
        if (source, output) not in model.paths:
            return ("no-model-path", cell, f"{cell} has no module path from {source} to {output}")
        return None
    keywords = CHECK_KEYWORDS[entry.ports[0]]
    signals = {base(pin_reference(port)[1]) for port in entry.ports[1:3]}
    if not any(check[0] in keywords and signals <= {check[1], check[2]} for check in model.checks):
        return ("no-model-check", cell, f"{cell} has no ${keywords[0]} between {' and '.join(sorted(signals))}")
    return None


def entry_text(entry):
    if entry.kind == "interconnect":
        return " -> ".join("/".join(part for part in pin_reference(port) if part) for port in entry.ports[:2])
    return f"{entry.instance} " + " ".join(unescape(port) for port in entry.ports)


def net_of(entry, instances):
    if entry.kind == "interconnect":
        scope, pin = pin_reference(entry.ports[1])
    else:
        scope, pin = entry.instance, pin_reference(entry.ports[-1])[1]
    if scope not in instances:
        return pin if scope == "" else "-"
    net = " ".join(instances[scope][1].get(base(pin), "-").split())
    bit = re.search(r"\[(\d+)\]$", pin)
    if net.startswith("{") and bit:
        parts = [part.strip() for part in net.strip("{}").split(",")]
        if int(bit.group(1)) < len(parts):
            return parts[len(parts) - 1 - int(bit.group(1))]
    return net.replace(" ", "")


def trace(arguments):
    models = read_models(arguments.models, set(arguments.define))
    instances = read_netlist(arguments.netlist)
    entries = read_sdf(arguments.sdf)
    totals = Counter(entry.kind for entry in entries)

    lines = []
    for entry in entries:
        verdict = landing(entry, models, instances)
        if verdict:
            kind_class, cell, reason = verdict
            lines.append((entry.kind, kind_class, cell, entry_text(entry), net_of(entry, instances), reason))
    empties = empty_values(entries, arguments.mtm, models, instances)
    totals["empty-value"] = len(empties)
    for entry, position, cover in empties:
        if cover is None:
            lines.append(("empty-value", "no-value-beside", entry.celltype, f"{entry_text(entry)} value {position + 1}",
                          net_of(entry, instances), f"no entry for the same path gives value {position + 1}"))
    missing = Counter(line[0] for line in lines)
    missing["empty-value"] = len(empties)

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by tests/production/sdf_entries.py from {arguments.sdf}, {arguments.mtm} values\n")
        for kind in KINDS:
            handle.write(f"FIGURE sdf-trace {kind:<12} entries {totals[kind]:>7} unapplied {missing[kind]:>5}\n")
        for kind, kind_class, cell, text, net, reason in sorted(lines):
            handle.write(f"unapplied  {kind:<12}  {kind_class:<22}  {cell:<24}  {text}  net {net}  ({reason})\n")
    groups = Counter((line[0], line[1], line[2]) for line in lines)
    covers = Counter(cover for entry, position, cover in empties)
    print(f"empty values: {covers['beside']} kept from an entry beside, {covers['no-edge']} for an edge that the model never makes")
    for kind in KINDS:
        print(f"{kind:<12} {totals[kind]:>7} entries  {missing[kind]:>5} without a landing")
    for (kind, kind_class, cell), count in sorted(groups.items()):
        print(f"  {kind:<12} {kind_class:<22} {cell:<24} {count:>4}")


# ----------------------------------------------------------------------------
# Check of the runs
# ----------------------------------------------------------------------------

# The make include turns the simulator's own counts in a run's log into
# lines such as "FIGURE sdf iopath 123 applied 122"
FIGURE_SDF = re.compile(r"^FIGURE sdf (\S+) (\d+) applied (\d+)$")
JUDGED     = ("cells",) + KINDS + ("parse-errors", "skipped")


# Groups of entries that may stay unapplied: kind, class, cell, count, reason
def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 4)
            if len(words) < 5 or words[0] not in KINDS or not words[3].isdigit():
                fail(f"{path}, line {number}: expected KIND CLASS CELL COUNT REASON")
            key = tuple(words[:3])
            if key in listed:
                fail(f"{path}, line {number}: {' '.join(key)} is listed twice")
            listed[key] = int(words[3])
    return listed


def read_trace(path):
    groups = Counter()
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if words[:2] == ["FIGURE", "sdf-trace"] and len(words) == 7:
                figures[words[2]] = (int(words[4]), int(words[6]))
            elif words and words[0] == "unapplied" and len(words) >= 5:
                groups[tuple(words[1:4])] += 1
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    if set(figures) != set(KINDS):
        fail(f"{path}: figures of {', '.join(sorted(set(KINDS) - set(figures)))} missing")
    return groups, figures


def read_counts(path, problems):
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("FIGURE sdf "):
                continue
            match = FIGURE_SDF.match(line.strip())
            if match is None:
                problems.append(f"{path}: unparsed line: {line.strip()}")
            elif match.group(1) in counts:
                problems.append(f"{path}: two counts of {match.group(1)}")
            else:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in JUDGED:
        if name not in counts:
            problems.append(f"{path}: no count of {name}")
    return counts


def check(arguments):
    listed = read_list(arguments.list)
    groups, figures = read_trace(arguments.trace)
    problems = []

    # Trace against the list
    for key in sorted(set(groups) | set(listed)):
        if groups[key] != listed.get(key, 0):
            problems.append(f"{' '.join(key)}: {groups[key]} unapplied entries traced, {listed.get(key, 0)} listed")

    # Each run's counts against the trace
    for path in arguments.log:
        counts = read_counts(path, problems)
        if any(name not in counts for name in JUDGED):
            continue
        total, applied = counts["cells"]
        if total != applied:
            problems.append(f"{path}: {total - applied} of {total} SDF cells not matched")
        for name in ("parse-errors", "skipped"):
            if counts[name][0] != 0:
                problems.append(f"{path}: {counts[name][0]} {name}")
        for kind in KINDS:
            total, applied = counts[kind]
            traced_total, traced_missing = figures[kind]
            if total != traced_total:
                problems.append(f"{path}: {total} {kind} entries, the trace reads {traced_total}")
            elif total - applied != traced_missing:
                problems.append(f"{path}: {total - applied} {kind} entries unapplied, the trace finds {traced_missing}")
        print(f"{path}: " + ", ".join(f"{kind} {counts[kind][0] - counts[kind][1]} of {counts[kind][0]} unapplied" for kind in KINDS))

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)
    print(f"SDF ENTRIES PASS: {sum(listed.values())} unapplied entries, each in a listed group")


def main():
    parser = argparse.ArgumentParser(description="Trace the SDF entries that the run's models give no landing, and check runs against the list.")
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("--sdf", required=True)
    tracer.add_argument("--netlist", required=True)
    tracer.add_argument("--models", nargs="+", required=True, help="every model file that the run compiles")
    tracer.add_argument("--define", action="append", default=[])
    tracer.add_argument("--mtm", choices=("min", "typ", "max"), required=True, help="the column that the run selects")
    tracer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--trace", required=True)
    checker.add_argument("--list", required=True)
    checker.add_argument("--log", nargs="+", required=True)
    arguments = parser.parse_args()
    {"trace": trace, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
