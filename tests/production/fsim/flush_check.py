#!/usr/bin/env python3
# ============================================================================
# flush_check.py      Shifted data must come back after each chain
# ============================================================================

import argparse
import sys

CHAINS = 8
IR_CAPTURE = "HLHLX"


# Shift cycles from scan input to strobe under the flush program's timing:
# strobe at 8 ns, rising edge at 10, scan input change at 20, falling edge
# at 30. Each flop takes its predecessor's value from before the edge, and a
# latch open after the edge then follows its predecessor.
# The lag counts tester cycles from the cycle that drives a bit to the cycle
# whose strobe sees it.
def shift_cycles(cells):
    values = [None] * len(cells)
    observed = []
    scan_in = None
    for cycle in range(2 * len(cells) + 8):
        observed.append(values[-1])
        for edge, open_level, driven in (("rise", "high", cycle), ("fall", "low", None)):
            before = list(values)
            for index, (kind, level) in enumerate(cells):
                if kind == "flop" and level == edge:
                    values[index] = scan_in if index == 0 else before[index - 1]
            for index, (kind, level) in enumerate(cells):
                if kind == "lockup" and level == open_level:
                    values[index] = scan_in if index == 0 else values[index - 1]
            if driven is not None:
                scan_in = driven
    lags = {cycle - token for cycle, token in enumerate(observed) if token is not None}
    if len(lags) != 1:
        raise SystemExit(f"chain description gives no single shift length: {sorted(lags)}")
    return lags.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--program", required=True)
    arguments = parser.parse_args()

    flops = {}
    cells = {chain: [] for chain in range(CHAINS)}
    with open(arguments.chains) as chains:
        for line in chains:
            words = line.split("#")[0].split()
            if len(words) == 7 and words[0] == "chain":
                flops[int(words[1])] = int(words[4])
            elif len(words) == 6:
                cells[int(words[0])].append((words[2], words[5]))
    lengths = {chain: shift_cycles(cells[chain]) for chain in range(CHAINS)}

    inputs = outputs = None
    segment = None
    tdo = ""
    driven = []
    sampled = []
    with open(arguments.program) as program:
        for line in program:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "input":
                inputs = words[1:]
            elif words[0] == "output":
                outputs = words[1:]
            elif words[0] == "segment":
                segment = words[1]
            elif words[0] == "V":
                drives, expects = words[2], words[3]
                if "S" in expects:
                    sys.exit(f"{arguments.program}: strobe marks left, not a completed program")
                if segment == "entry":
                    tdo += expects[outputs.index("tdo")]
                if segment == "flush" and words[1] == "scan" and drives[inputs.index("clk")] == "1":
                    driven.append([drives[inputs.index(f"in_port[{c}]")] for c in range(CHAINS)])
                    sampled.append([expects[outputs.index(f"out_port[{c}]")] for c in range(CHAINS)])

    # Run-Test/Idle, four steps to Shift-IR, then the four captured bits and Exit1-IR
    tdo = tdo[5:5 + len(IR_CAPTURE)]
    failures = 0
    if tdo != IR_CAPTURE:
        print(f"FAIL  Capture-IR on tdo gives {tdo}, expected {IR_CAPTURE}")
        failures += 1
    else:
        print(f"PASS  Capture-IR on tdo gives {tdo}")
    if not sampled:
        sys.exit(f"{arguments.program}: no flush cycles")
    for chain in range(CHAINS):
        length = lengths[chain]
        compared = 0
        wrong = 0
        for cycle in range(length, len(sampled)):
            expected = "H" if driven[cycle - length][chain] == "1" else "L"
            compared += 1
            wrong += sampled[cycle][chain] != expected
        unknown_before = sum(sampled[cycle][chain] == "X" for cycle in range(length))
        if compared == 0 or wrong:
            failures += 1
            print(f"FAIL  chain {chain}  lag {length}  flops {flops[chain]}  {wrong} of {compared} bits differ")
        else:
            print(f"PASS  chain {chain}  lag {length}  flops {flops[chain]}  {compared} bits back, "
                  f"{unknown_before} X before")
    print(f"{CHAINS + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
