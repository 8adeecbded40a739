#!/usr/bin/env python3
# ============================================================================
# coverage.py      Fault samples, coverage bound and undetected classes
# ============================================================================

import argparse
import csv
import hashlib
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
# Seeds
# ============================================================================


def seed_value(text, where):
    try:
        value = int(text, 0)
    except ValueError:
        raise SystemExit(f"SEED CHECK FAIL: {where}: '{text}' is not a seed")
    if not 0 < value < 1 << 64:
        raise SystemExit(f"SEED CHECK FAIL: {where}: seed {text} is outside 1 to 2^64 - 1")
    return value


def read_drawn_seeds(path):
    """Seed list: seed, faults, first run and a description of the netlist."""
    drawn = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}, line {number}"
            if len(words) < 4 or not words[1].isdigit() or not re.fullmatch(r"R\d+", words[2]):
                raise SystemExit(f"SEED CHECK FAIL: {where}: expected a seed, a fault count, a run and the netlist")
            seed = seed_value(words[0], where)
            if seed in drawn:
                raise SystemExit(f"SEED CHECK FAIL: {where}: seed {words[0]} is listed twice")
            drawn[seed] = (int(words[1]), words[2], " ".join(words[3:]))
    if not drawn:
        raise SystemExit(f"SEED CHECK FAIL: {path} lists no seed")
    return drawn


def read_fresh_seed(path):
    seeds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise SystemExit(f"SEED CHECK FAIL: {path}, line {number}: one seed a line")
            if words:
                seeds.append((words[0], seed_value(words[0], f"{path}, line {number}")))
    if len(seeds) > 1:
        raise SystemExit(f"SEED CHECK FAIL: {path} holds {len(seeds)} seeds, a run takes one")
    return seeds[0] if seeds else None


def seed_check(options):
    drawn = read_drawn_seeds(options.seeds)
    problems = []
    for text in options.drawn:
        if seed_value(text, "--drawn") not in drawn:
            problems.append(f"seed {text} is in use but not in {options.seeds}")
    fresh = read_fresh_seed(options.fresh)
    if fresh is not None and fresh[1] in drawn:
        count, run, netlist = drawn[fresh[1]]
        problems.append(f"fresh seed {fresh[0]} of {options.fresh} was drawn before "
                        f"({count} faults, run {run}, {netlist})")
    if fresh is None and options.require_fresh:
        problems.append(f"{options.fresh} holds no fresh seed")
    for problem in problems:
        print(f"SEED CHECK FAIL: {problem}")
    if problems:
        return 1
    if fresh is None:
        print(f"SEED CHECK PASS: no fresh seed, {len(drawn)} seeds drawn so far")
    else:
        print(f"SEED CHECK PASS: fresh seed {fresh[0]} is none of the {len(drawn)} seeds drawn so far")
    return 0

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


def construction_rule(fault, netlist):
    """Release 1.3's untestable-by-construction rules, kept to compare with the proofs."""
    site, polarity = fault.rsplit(" ", 1)
    name, pin = site.rsplit("/", 1)
    stuck = int(polarity[-1])
    cell_type = netlist.cells[name]
    net = netlist.pins.get((name, pin))
    direction = netlist.direction(name, pin)
    if direction == "output":
        if cell_type.startswith("sg13g2_tielo") and stuck == 0:
            return "tie-low output stuck at its own value"
        if cell_type.startswith("sg13g2_tiehi") and stuck == 1:
            return "tie-high output stuck at its own value"
        if not net or netlist.readers.get(net, 0) == 0:
            return "output drives no load"
    elif direction == "input":
        if not net:
            return "input left open"
        if constant_of(netlist, net) == stuck:
            return "input tied to the stuck value"
    return None


def test_only_path(fault, netlist):
    site = fault.rsplit(" ", 1)[0]
    name, pin = site.rsplit("/", 1)
    net = netlist.pins.get((name, pin))
    if name.startswith(TEST_ONLY_MODULES):
        return "TAP, scan port multiplexer or reset bypass"
    if pin in TEST_ONLY_PINS or (net and net in netlist.scan_enable_nets):
        return "scan enable or scan data path"
    return None


def excitation_cause(row):
    if row.get("excited") != "1":
        return "never excited"
    if row.get("reached_state") != "1":
        return "excited, effect never reached a flop"
    return "reached a flop, never a strobe"


def classify(fault, row, netlist, certified, status, reach):
    """Class and reason of one undetected fault; only a checked certificate makes it untestable."""
    if fault in certified:
        return "untestable", certified[fault]
    generator = status.get(fault, (None, None))[0] if status is not None else None
    if generator == "untestable-capture":
        return "test-mode", "no test under the scan capture conditions (generator)"
    if generator == "aborted":
        return "aborted", "generator stopped at its effort limit"
    if row.get("reached_masked") == "1":
        return "masked", "fault effect reached only masked strobes"
    path = test_only_path(fault, netlist)
    if path:
        return "test-only", path
    sinks = reach.get(fault)
    if sinks and sinks["macro"] and not sinks["flop"] and not sinks["pad"]:
        return "macro", "effect reaches only macro inputs"
    if generator == "detected":
        return "other", "generator has a test, the fault simulator does not detect it"
    if status is not None and generator is None:
        return "other", "no generator status"
    if generator == "not-targeted":
        return "other", "not targeted by the generator, " + excitation_cause(row)
    return "other", excitation_cause(row)

# ============================================================================
# Certificates, prover verdicts and generator status
# ============================================================================


def read_certified(path, netlist_path):
    """Faults whose certificates the checker confirmed, for this netlist only."""
    digest = hashlib.sha256(open(netlist_path, "rb").read()).hexdigest()
    certified = {}
    stated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line.startswith("netlist-sha256 "):
                stated = line.split()[1]
                continue
            match = re.match(r"(confirmed|refused) (\S+ sa[01]) \| (.*)$", line)
            if not match:
                raise SystemExit(f"{path}:{number}: line not understood")
            if match.group(1) == "refused":
                raise SystemExit(f"{path}:{number}: a refused certificate ({match.group(2)}) stops the report")
            kind, reason = match.group(3).split(" | ", 1)
            certified[match.group(2)] = f"{reason} [{kind}]"
    if stated != digest:
        raise SystemExit(f"{path}: checked against another netlist than {netlist_path}")
    return certified


def read_reach(path):
    reach = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4 or fields[1] not in ("testable", "untestable", "undecided"):
                raise SystemExit(f"{path}:{number}: line not understood")
            counts = dict(item.split("=") for item in fields[3].split())
            reach[fields[0]] = {kind: int(counts[kind]) for kind in ("flop", "pad", "macro")}
            reach[fields[0]]["verdict"] = fields[1]
    return reach


GENERATOR_VERDICTS = ("detected", "untestable-capture", "aborted", "not-targeted")


def read_status(path):
    status = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip() if not line.startswith("#") else ""
            if not text:
                continue
            match = re.match(r"(\S+ sa[01]) (\S+)(?: (\d+))?$", text)
            if not match or match.group(2) not in GENERATOR_VERDICTS:
                raise SystemExit(f"{path}:{number}: line not understood")
            status[match.group(1)] = (match.group(2), match.group(3))
    if not status:
        raise SystemExit(f"{path}: no faults")
    return status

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


def read_undetected_inputs(options, faults, rows):
    """Checked certificates, prover verdicts and generator status of the misses."""
    certified = read_certified(options.certified, options.netlist)
    reach = read_reach(options.verdicts)
    status = read_status(options.status) if options.status else None
    undetected = [fault for fault in faults if rows[fault]["detected"] != "1"]
    problems = []
    for fault in faults:
        if fault in certified and rows[fault]["detected"] == "1":
            problems.append(f"{fault} is detected by the fault simulator and certified untestable")
    for fault in undetected:
        verdict = reach.get(fault, {}).get("verdict")
        if verdict is None:
            problems.append(f"{fault} has no verdict of the prover")
        elif verdict == "untestable" and fault not in certified:
            problems.append(f"{fault} is proved untestable without a confirmed certificate")
        elif verdict != "untestable" and fault in certified:
            problems.append(f"{fault} has a certificate but the prover calls it {verdict}")
        if status is not None and fault not in status:
            problems.append(f"{fault} has no generator status")
    if problems:
        for text in problems[:20]:
            print(f"COVERAGE FAIL: {text}")
        raise SystemExit(f"coverage: {len(problems)} faults without a consistent verdict")
    return certified, reach, status


CLASSES = ("untestable", "test-mode", "aborted", "masked", "test-only", "macro", "other")


def report(options):
    faults   = read_faults(options.sample)
    rows     = read_results(options.results, faults)
    netlist  = Netlist(options.netlist, options.liberty)
    certified, reach, status = read_undetected_inputs(options, faults, rows)
    detected = [fault for fault in faults if rows[fault]["detected"] == "1"]
    classes  = defaultdict(list)
    rules    = defaultdict(lambda: [0, 0])
    for fault in faults:
        if rows[fault]["detected"] == "1":
            continue
        group, reason = classify(fault, rows[fault], netlist, certified, status, reach)
        classes[group].append((fault, reason))
        rule = construction_rule(fault, netlist)
        if rule:
            rules[rule][0 if fault in certified else 1] += 1

    total      = len(faults)
    untestable = len(classes.get("untestable", []))
    testable   = total - untestable
    found      = len(detected)
    bound      = clopper_pearson_lower(found, testable)
    listed     = pending_listed(options.pending)
    met        = bound >= TARGET
    allowed    = undetected_allowance(testable)
    by_segment = defaultdict(int)
    for fault in detected:
        by_segment[rows[fault].get("segment", "?")] += 1
    beyond_rules = sum(1 for fault, _ in classes.get("untestable", []) if not construction_rule(fault, netlist))

    lines = []
    lines.append("Stuck-at coverage of the production program")
    lines.append("")
    lines.append(f"{'sample':<34} {options.sample}")
    lines.append(f"{'faults in the sample':<34} {total}")
    lines.append(f"{'detected':<34} {found}")
    lines.append(f"{'untestable, certificate confirmed':<34} {untestable}")
    lines.append(f"{'coverage of all sampled faults':<34} {100.0 * found / total:.2f}%")
    lines.append(f"{'coverage of testable faults':<34} {100.0 * found / testable:.2f}%")
    lines.append(f"{'lower bound, one-sided 95%':<34} {100.0 * bound:.2f}% (Clopper-Pearson, {found} of {testable})")
    lines.append(f"{'misses the 95% bound allows':<34} {allowed} of {testable} testable, {testable - found} undetected")
    verdict = "met" if met else ("not met, listed as pending" if listed else "NOT MET")
    lines.append(f"{'target 95% of testable faults':<34} {verdict}")
    lines.append("")
    lines.append("First detection by part")
    for segment, count in sorted(by_segment.items(), key=lambda item: -item[1]):
        lines.append(f"  {segment:<14} {count:>6}")
    lines.append("")
    lines.append("Release 1.3's untestable rules against the certificates")
    lines.append(f"  {'rule':<40} {'certified':>9} {'testable':>9}")
    for rule, (agreed, refused) in sorted(rules.items()):
        lines.append(f"  {rule:<40} {agreed:>9} {refused:>9}")
    lines.append(f"  {'certified beyond these rules':<40} {beyond_rules:>9}")
    lines.append("")
    lines.append("Undetected faults by class")
    for group in CLASSES:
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
    if options.classes:
        with open(options.classes, "w") as handle:
            handle.write(f"# Generated by tests/production/coverage.py from {options.results}; do not edit.\n")
            for fault in faults:
                if rows[fault]["detected"] != "1":
                    group, reason = classify(fault, rows[fault], netlist, certified, status, reach)
                    handle.write(f"{fault} | {group} | {reason}\n")
    print(text, end="")

    if not met and not listed:
        print(f"COVERAGE FAIL: lower bound {100.0 * bound:.2f}% under 95%, and {PENDING_KEY} is not pending")
        return 1
    print(f"COVERAGE {'PASS' if met else 'PENDING'}: lower bound {100.0 * bound:.2f}%")
    return 0


def undetected_allowance(testable):
    """Most undetected testable faults for which the bound still reaches the target."""
    misses = 0
    while misses < testable and clopper_pearson_lower(testable - misses - 1, testable) >= TARGET:
        misses += 1
    return misses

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
    certified = read_certified(options.certified, options.netlist)
    untestable = {fault for fault in faults if fault in certified}
    clash = [fault for fault in untestable if full[fault]["detected"] == "1" or later[fault]["detected"] == "1"]
    if clash:
        raise SystemExit(f"curve: {len(clash)} certified faults are detected, first {clash[0]}")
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
             f"({len(faults)} faults, {len(untestable)} untestable with a confirmed certificate, voter patterns and the later parts kept)",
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
    summary.add_argument("--netlist", required=True)
    summary.add_argument("--liberty", action="append", default=[])
    summary.add_argument("--certified", required=True, help="the certificate checker's results")
    summary.add_argument("--verdicts", required=True, help="the prover's verdicts on the undetected faults")
    summary.add_argument("--status", help="the test generator's status of each fault")
    summary.add_argument("--pending", required=True)
    summary.add_argument("--out", required=True)
    summary.add_argument("--classes", help="every undetected fault with its class")

    seeds = commands.add_parser("seed-check", help="a fresh seed must be none of those drawn so far")
    seeds.add_argument("--seeds", required=True, help="list of the seeds drawn so far")
    seeds.add_argument("--fresh", required=True, help="file that holds the fresh seed, if any")
    seeds.add_argument("--drawn", action="append", default=[], help="a seed in use, which the list must hold")
    seeds.add_argument("--require-fresh", action="store_true")

    growth = commands.add_parser("curve", help="coverage against the number of random patterns")
    growth.add_argument("--sample", required=True)
    growth.add_argument("--results", required=True)
    growth.add_argument("--later", required=True)
    growth.add_argument("--parts", required=True)
    growth.add_argument("--points", type=lambda text: [int(item) for item in text.split(",")], required=True)
    growth.add_argument("--netlist", required=True)
    growth.add_argument("--certified", required=True, help="the certificate checker's results")
    growth.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "seed-check":
        return seed_check(options)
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
