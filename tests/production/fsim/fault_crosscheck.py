#!/usr/bin/env python3
# ============================================================================
# fault_crosscheck.py      Injected faults against faulty netlists
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def token(name):
    return name if PLAIN_NAME.fullmatch(name) else "\\" + name + " "


# Line number of every tester cycle, with R repeats counted
def cycle_lines(path):
    lines = []
    with open(path) as program:
        for number, line in enumerate(program, 1):
            words = line.split("#")[0].split()
            if words and words[0] == "V":
                lines.append(number)
            elif words and words[0] == "R":
                lines.extend([number] * int(words[1]))
    return lines


def faulty_netlist(text, fault, output_pins):
    site, stuck = fault.split()
    instance, pin = site.rsplit("/", 1)
    level = "1'b1" if stuck == "sa1" else "1'b0"
    start = re.search(r"^\s*\S+\s+" + re.escape(token(instance)) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"no instance {instance}")
    end = text.index(");", start.end())
    block = text[start.end():end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\((.*?)\)\s*(,|$)", block, re.S)
    if not connection:
        raise SystemExit(f"no pin {pin} on {instance}")
    net = connection.group(1).strip()
    if pin in output_pins:
        replacement = "fsim_cut_net"
        tail = f" wire fsim_cut_net;\n assign {net} = {level};\nendmodule"
    else:
        replacement = level
        tail = "endmodule"
    block = block[:connection.start(1)] + replacement + block[connection.end(1):]
    text = text[:start.end()] + block + text[end:]
    cut = text.rindex("endmodule")
    return text[:cut] + tail + text[cut + len("endmodule"):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fsim", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--program", required=True, help="completed program the results come from")
    parser.add_argument("--results", required=True)
    parser.add_argument("--count", type=int, default=8, help="detected and undetected faults each")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(arguments.results) as results:
        rows = list(csv.DictReader(results))
    detected = [row for row in rows if row["detected"] == "1"]
    undetected = [row for row in rows if row["detected"] == "0"]
    chosen = []
    for group in (detected, undetected):
        step = max(1, len(group) // max(1, arguments.count))
        chosen += group[::step][:arguments.count]
    if not chosen:
        sys.exit("no faults in the results")

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    lines = cycle_lines(arguments.program)
    output_pins = {"Y", "X", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}

    def check(index, row):
        base = os.path.join(arguments.work, f"fault{index}")
        with open(base + ".v", "w") as stream:
            stream.write(faulty_netlist(text, row["fault"], output_pins))
        command = [arguments.fsim, "good", "--netlist", base + ".v", "--chains", arguments.chains,
                   "--program", arguments.program, "--out", base + ".pvec"]
        for liberty in arguments.liberty:
            command += ["--liberty", liberty]
        run = subprocess.run(command, capture_output=True, text=True)
        opposite = [int(match.group(1)) for match in
                    re.finditer(r":(\d+): \S+ expected [LH], good machine gives [01]\n", run.stderr)]
        first = min(opposite) if opposite else None
        if row["detected"] == "1":
            wanted = lines[int(row["cycle"])]
            good = first == wanted
            seen = f"first opposite value at line {first}, detection at line {wanted}"
        else:
            good = first is None and (run.returncode == 0 or "good machine gives X" in run.stderr)
            seen = "no opposite value" if first is None else f"opposite value at line {first}"
        return good, row["fault"], seen

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for good, fault, seen in pool.map(lambda item: check(*item), enumerate(chosen)):
            failures += not good
            print(f"{'PASS' if good else 'FAIL'}  {fault}  {seen}")
    print(f"{len(chosen) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
