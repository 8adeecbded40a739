#!/usr/bin/env python3
# ============================================================================
# bist_plant.py      Capture loads with bist_active turned over or held
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import generate  # noqa: E402

BIST_ACTIVE = "u_core.u_bist.bist_active"
BIST_WAIT   = "u_core.u_bist.wait_count["


def find_cells(chains, prefix, count):
    found = [(chain, index) for chain in chains for index, cell in enumerate(chain.cells)
             if cell.instance.startswith(prefix)]
    if len(found) != count:
        raise SystemExit(f"{len(found)} chain cells named {prefix}, {count} expected")
    return found


def following_flops(chain, index, count):
    """The flops after a cell, which hold its value after each further shift edge."""
    found = []
    for position in range(index + 1, len(chain.cells)):
        if chain.cells[position].kind == "flop":
            found.append(position)
        if len(found) == count:
            return found
    raise SystemExit(f"chain {chain.index} has fewer than {count} flops after cell {index}")


def capture_loads(lines, shift):
    """Line numbers of each capture pattern's load cycles."""
    inside = False
    loads = []
    for number, text in enumerate(lines):
        words = text.split("#")[0].split()
        if not words:
            continue
        if words[0] == "segment":
            inside = words[1] == "capture"
        elif inside and words[0] == "pattern":
            loads.append([])
        elif inside and words[0] == "V" and loads and len(loads[-1]) < shift:
            loads[-1].append(number)
    if not loads or any(len(load) != shift for load in loads):
        raise SystemExit("the capture part does not have whole loads")
    return loads


def main():
    parser = argparse.ArgumentParser(description="Turn bist_active over before every capture, or hold it")
    parser.add_argument("--program", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold", choices=("0", "1"),
                        help="load bist_active and the two flops after it with this value, and the "
                             "wait count with 0, instead")
    options = parser.parse_args()

    chains = generate.read_chains(options.chains)
    plan = generate.ShiftPlan(chains)
    (chain, index), = find_cells(chains, BIST_ACTIVE, 1)
    after = following_flops(chain, index, 2)
    load = plan.load["capture"][chain.index]

    # bist_active turns over only when the wait count reaches 3 or 4, so a
    # count of 0 holds it over the first three capture edges
    wait = find_cells(chains, BIST_WAIT, 3)
    if any(other is not chain for other, _ in wait):
        raise SystemExit("the wait count is not in the chain of bist_active")
    wait = [position for _, position in wait]

    with open(options.program) as handle:
        lines = handle.readlines()
    inputs = next(text.split()[1:] for text in lines if text.split()[:1] == ["input"])
    column = inputs.index(chain.scan_in)

    def drive(number, value=None):
        words = lines[number].split()
        if value is not None:
            words[2] = words[2][:column] + value + words[2][column + 1:]
            lines[number] = " ".join(words) + "\n"
        return words[2][column]

    # The first flop after bist_active holds what bist_active held before
    # the last shift edge, the second what it held before the one before
    changed = 0
    loads = capture_loads(lines, plan.cycles["capture"])
    for cycles in loads:
        if options.hold:
            wanted = {position: options.hold for position in [index] + after}
            wanted.update({position: "0" for position in wait})
        else:
            wanted = {after[0]: "1" if drive(cycles[load[index]]) == "0" else "0"}
        for position, value in wanted.items():
            if drive(cycles[load[position]]) != value:
                drive(cycles[load[position]], value)
                changed += 1
    with open(options.out, "w") as handle:
        handle.writelines(lines)
    action = (f"held at {options.hold} with the two flops after it and a wait count of 0" if options.hold
              else "turned over at the last shift edge")
    print(f"bist plant: {BIST_ACTIVE} (chain {chain.index} cell {index}) {action} in {len(loads)} capture patterns, "
          f"{changed} load bits changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
