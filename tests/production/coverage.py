#!/usr/bin/env python3
# ============================================================================
# coverage.py      Fault samples, coverage bound and undetected classes
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from generate import Xorshift64Star, read_pvec

TARGET     = 0.95
CONFIDENCE = 0.95
PENDING_KEY = "production.coverage"

# ============================================================================
# Sampling
# ============================================================================


def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                faults.append(text)
    if not faults:
        raise SystemExit(f"{path}: no faults")
    if len(set(faults)) != len(faults):
        raise SystemExit(f"{path}: faults listed twice")
    return faults


def sample(faults, count, seed):
    """Uniform sample without replacement: a partial Fisher-Yates shuffle."""
    if count > len(faults):
        raise SystemExit(f"sample of {count} from a universe of {len(faults)}")
    generator = Xorshift64Star(seed)
    order = list(range(len(faults)))
    for index in range(count):
        pick = index + generator.below(len(faults) - index)
        order[index], order[pick] = order[pick], order[index]
    return [faults[index] for index in sorted(order[:count])]

# ============================================================================
# Exact bound
# ============================================================================


def binomial_upper_tail(k, n, p):
    """P(X >= k) for X ~ Binomial(n, p), summed in log space."""
    if k <= 0:
        return 1.0
    if p <= 0.0:
        return 0.0
    if p >= 1.0:
        return 1.0
    log_p, log_q = math.log(p), math.log1p(-p)
    terms = [math.lgamma(n + 1) - math.lgamma(i + 1) - math.lgamma(n - i + 1) + i * log_p + (n - i) * log_q
             for i in range(k, n + 1)]
    top = max(terms)
    return min(1.0, math.exp(top) * sum(math.exp(term - top) for term in terms))


def clopper_pearson_lower(k, n, confidence=CONFIDENCE):
    """One-sided exact lower bound: the p at which P(X >= k) = 1 - confidence."""
    if n == 0 or k == 0:
        return 0.0
    low, high = 0.0, k / n
    for _ in range(100):
        middle = (low + high) / 2
        if binomial_upper_tail(k, n, middle) < 1.0 - confidence:
            low = middle
        else:
            high = middle
    return low

# ============================================================================
# Netlist structure
# ============================================================================

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|supply_supervisor)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def liberty_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


class Netlist:
    def __init__(self, path, liberty):
        directions = liberty_directions(liberty)
        text = open(path).read()
        self.cells   = {}
        self.pins    = {}
        self.readers = defaultdict(int)
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell_type = match.group(1)
            name = match.group(2).strip().lstrip("\\")
            self.cells[name] = cell_type
            for pin, expression in CONNECTION.findall(match.group(3)):
                nets = [item.strip().lstrip("\\") for item in expression.strip("{} \n").split(",")] if expression else []
                nets = [net for net in nets if net]
                direction = directions.get(cell_type, {}).get(pin)
                self.pins[(name, pin)] = nets[0] if len(nets) == 1 else ""
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin, cell_type)
                    elif direction == "input" or not cell_type.startswith("sg13g2_"):
                        self.readers[net] += 1
        self.directions = directions
        self.macro_nets = set()
        for match in INSTANCE.finditer(text):
            if match.group(1).startswith("RM_IHPSG13_"):
                for pin, expression in CONNECTION.findall(match.group(3)):
                    self.macro_nets.update(item.strip().lstrip("\\") for item in expression.strip("{} \n").split(",") if item.strip())
        scan_en = self.pins.get(("u_pad_scan_en", "p2c"))
        self.scan_enable_nets = self.buffer_tree(scan_en) if scan_en else set()

    def buffer_tree(self, root):
        """The net and every net reached from it through buffers and inverters."""
        by_input = defaultdict(list)
        for (name, pin), net in self.pins.items():
            cell_type = self.cells[name]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell_type) and pin == "A":
                by_input[net].append(name)
        seen = {root}
        queue = [root]
        while queue:
            net = queue.pop()
            for name in by_input.get(net, []):
                for pin in ("X", "Y"):
                    output = self.pins.get((name, pin))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return seen

    def direction(self, name, pin):
        return self.directions.get(self.cells.get(name, ""), {}).get(pin)

# ============================================================================
# Classes
# ============================================================================

TEST_ONLY_MODULES = ("u_core.u_tap.", "u_core.u_scan_port_mux.", "u_core.u_reset_sync.")
TEST_ONLY_PINS    = ("SCE", "SCD")


def constant_of(netlist, net):
    driver = netlist.drivers.get(net)
    if not driver:
        return None
    if driver[2].startswith("sg13g2_tielo"):
        return 0
    if driver[2].startswith("sg13g2_tiehi"):
        return 1
    return None


def classify(fault, row, netlist):
    site, polarity = fault.rsplit(" ", 1)
    name, pin = site.rsplit("/", 1)
    stuck = int(polarity[-1])
    cell_type = netlist.cells.get(name)
    if cell_type is None:
        return "untestable", f"{name} not in the netlist"
    net = netlist.pins.get((name, pin))
    direction = netlist.direction(name, pin)

    # untestable by construction
    if direction == "output":
        if cell_type.startswith("sg13g2_tielo") and stuck == 0:
            return "untestable", "tie-low output stuck at its own value"
        if cell_type.startswith("sg13g2_tiehi") and stuck == 1:
            return "untestable", "tie-high output stuck at its own value"
        if not net or netlist.readers.get(net, 0) == 0:
            return "untestable", "output drives no load"
    elif direction == "input":
        if not net:
            return "untestable", "input left open"
        if constant_of(netlist, net) == stuck:
            return "untestable", "input tied to the stuck value"

    # test-only paths
    if name.startswith(TEST_ONLY_MODULES):
        return "test-only", "TAP, scan port multiplexer or reset bypass"
    if pin in TEST_ONLY_PINS or (net and net in netlist.scan_enable_nets):
        return "test-only", "scan enable or scan data path"

    # masking
    if row.get("reached_masked") == "1":
        return "masked", "fault effect reached only masked strobes"

    if cell_type.startswith(("sg13g2_tielo", "sg13g2_tiehi")) and net and net in netlist.macro_nets:
        return "random-resistant", "tie cell at a macro pin, effect never reached a flop"
    if row.get("excited") != "1":
        return "random-resistant", "never excited"
    if row.get("reached_state") != "1":
        return "random-resistant", "excited, effect never reached a flop"
    return "random-resistant", "reached a flop, never a strobe"

# ============================================================================
# Results
# ============================================================================


def read_results(path, wanted):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "fault" not in reader.fieldnames or "detected" not in reader.fieldnames:
            raise SystemExit(f"{path}: no fault and detected columns")
        for row in reader:
            rows[row["fault"]] = row
    missing = [fault for fault in wanted if fault not in rows]
    if missing:
        raise SystemExit(f"{path}: {len(missing)} sampled faults have no result, first {missing[0]}")
    return rows


def pending_listed(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path}: pending list missing")
    with open(path) as handle:
        return any(line.startswith(PENDING_KEY) for line in handle)


def report(options):
    faults   = read_faults(options.sample)
    rows     = read_results(options.results, faults)
    netlist  = Netlist(options.netlist, options.liberty) if options.netlist else None
    detected = [fault for fault in faults if rows[fault]["detected"] == "1"]
    classes  = defaultdict(list)
    for fault in faults:
        if rows[fault]["detected"] == "1":
            continue
        if netlist is None:
            classes["unclassed"].append((fault, ""))
            continue
        group, reason = classify(fault, rows[fault], netlist)
        classes[group].append((fault, reason))

    total      = len(faults)
    untestable = len(classes.get("untestable", []))
    testable   = total - untestable
    found      = len(detected)
    bound      = clopper_pearson_lower(found, testable)
    listed     = pending_listed(options.pending)
    met        = bound >= TARGET
    by_segment = defaultdict(int)
    for fault in detected:
        by_segment[rows[fault].get("segment", "?")] += 1

    lines = []
    lines.append(f"Stuck-at coverage of the production program")
    lines.append("")
    lines.append(f"{'sample':<34} {options.sample}")
    lines.append(f"{'faults in the sample':<34} {total}")
    lines.append(f"{'detected':<34} {found}")
    lines.append(f"{'untestable by construction':<34} {untestable}")
    lines.append(f"{'coverage of all sampled faults':<34} {100.0 * found / total:.2f}%")
    lines.append(f"{'coverage of testable faults':<34} {100.0 * found / testable:.2f}%")
    lines.append(f"{'lower bound, one-sided 95%':<34} {100.0 * bound:.2f}% (Clopper-Pearson, {found} of {testable})")
    verdict = "met" if met else ("not met, listed as pending" if listed else "NOT MET")
    lines.append(f"{'target 95% of testable faults':<34} {verdict}")
    lines.append("")
    lines.append("First detection by part")
    for segment, count in sorted(by_segment.items(), key=lambda item: -item[1]):
        lines.append(f"  {segment:<14} {count:>6}")
    lines.append("")
    lines.append("Undetected faults by class")
    for group in ("untestable", "test-only", "masked", "random-resistant", "unclassed"):
        members = classes.get(group, [])
        if not members:
            continue
        lines.append(f"  {group:<18} {len(members):>6}")
        reasons = defaultdict(list)
        for fault, reason in members:
            reasons[reason].append(fault)
        for reason, examples in sorted(reasons.items(), key=lambda item: -len(item[1])):
            lines.append(f"    {reason} ({len(examples)})")
            for example in examples[:4]:
                lines.append(f"      {example}")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")

    if not met and not listed:
        print(f"COVERAGE FAIL: lower bound {100.0 * bound:.2f}% under 95%, and {PENDING_KEY} is not pending")
        return 1
    print(f"COVERAGE {'PASS' if met else 'PENDING'}: lower bound {100.0 * bound:.2f}%")
    return 0

# ============================================================================
# Pattern-count curve
# ============================================================================


def random_range(parts):
    with open(parts) as handle:
        for line in handle:
            match = re.search(r"random (\d+)-(\d+)", line)
            if line.startswith("Patterns:") and match:
                return int(match.group(1)), int(match.group(2))
    raise SystemExit(f"{parts}: no range of random patterns")


def curve(options):
    """Coverage after the first k random patterns, the rest of the program kept.

    The full run gives each fault's first detection. A second run counts
    detections only after the capture part, so a fault first caught by a
    late random pattern still counts where a later part also catches it.
    """
    faults = read_faults(options.sample)
    full   = read_results(options.results, faults)
    later  = read_results(options.later, faults)
    first, last = random_range(options.parts)
    untestable = set()
    if options.netlist:
        netlist = Netlist(options.netlist, options.liberty)
        for fault in faults:
            if full[fault]["detected"] != "1" and classify(fault, full[fault], netlist)[0] == "untestable":
                untestable.add(fault)
    testable = len(faults) - len(untestable)

    def caught(limit):
        count = 0
        for fault in faults:
            row = full[fault]
            if later[fault]["detected"] == "1":
                count += 1
            elif row["detected"] == "1" and (row["segment"] in ("entry", "flush")
                                             or (row["segment"] == "capture" and int(row["pattern"]) < first + limit)):
                count += 1
        return count

    points = [0] + [point for point in options.points if point <= last - first + 1]
    lines = [f"Coverage of {options.sample} by the number of random capture patterns",
             f"({len(faults)} faults, {len(untestable)} untestable by construction, voter patterns and the later parts kept)",
             "",
             f"{'random patterns':>16} {'detected':>9} {'of sample':>10} {'of testable':>12} {'lower bound':>12} {'gain':>7}"]
    previous = None
    for point in points:
        found = caught(point)
        gain = "" if previous is None else f"{found - previous:+d}"
        lines.append(f"{point:>16} {found:>9} {100.0 * found / len(faults):>9.2f}% {100.0 * found / testable:>11.2f}% "
                     f"{100.0 * clopper_pearson_lower(found, testable):>11.2f}% {gain:>7}")
        previous = found
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0

# ============================================================================
# Command line
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Production test coverage")
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("sample", help="draw a uniform random sample of faults")
    draw.add_argument("--universe", required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--seed", type=lambda text: int(text, 0), required=True)
    draw.add_argument("--out", required=True)

    summary = commands.add_parser("report", help="coverage, its bound and the undetected classes")
    summary.add_argument("--sample", required=True)
    summary.add_argument("--results", required=True)
    summary.add_argument("--netlist")
    summary.add_argument("--liberty", action="append", default=[])
    summary.add_argument("--pending", required=True)
    summary.add_argument("--out", required=True)

    growth = commands.add_parser("curve", help="coverage against the number of random patterns")
    growth.add_argument("--sample", required=True)
    growth.add_argument("--results", required=True)
    growth.add_argument("--later", required=True)
    growth.add_argument("--parts", required=True)
    growth.add_argument("--points", type=lambda text: [int(item) for item in text.split(",")], required=True)
    growth.add_argument("--netlist")
    growth.add_argument("--liberty", action="append", default=[])
    growth.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "curve":
        return curve(options)
    if options.command == "sample":
        chosen = sample(read_faults(options.universe), options.count, options.seed)
        with open(options.out, "w") as handle:
            handle.write(f"# {options.count} faults drawn from {options.universe} with seed {options.seed:#x}\n")
            handle.write("".join(fault + "\n" for fault in chosen))
        return 0
    return report(options)


if __name__ == "__main__":
    sys.exit(main())
