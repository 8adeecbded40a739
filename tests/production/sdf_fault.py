#!/usr/bin/env python3
# ============================================================================
# sdf_fault.py      SDF copy with one scan shift path lengthened
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"sdf_fault.py: {message}")


def chain_flop(chains_path, chain, position):
    with open(chains_path) as chains:
        for line in chains:
            fields = line.split()
            if len(fields) == 6 and fields[0] == str(chain) and fields[1] == str(position):
                if fields[2] != "flop":
                    fail(f"chain {chain} position {position} is a {fields[2]}, not a flop")
                return fields[3]
    fail(f"chain {chain} has no position {position} in {chains_path}")


def sdf_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def lengthen(triplet, added):
    values = [f"{float(value) + added:.4f}" if value else "" for value in triplet.group(1).split(":")]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(description="Write an SDF copy in which the wire into one chain flop's scan input is longer.")
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("--add", type=float, default=40.0, help="ns added to the wire's rise and fall delays")
    arguments = parser.parse_args()

    flop = chain_flop(arguments.chains, arguments.chain, arguments.position)
    sink = sdf_escape(flop) + "/SCD"
    changed = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if len(words) >= 3 and words[0] == "(INTERCONNECT" and words[2] == sink:
                head, delays = line.split(sink, 1)
                delays = re.sub(r"\(([-0-9.:]*)\)", lambda triplet: lengthen(triplet, arguments.add), delays)
                print(f"long-path: chain {arguments.chain} position {arguments.position} {flop}")
                print(f"long-path: {line.strip()}")
                line = head + sink + delays
                print(f"long-path: {line.strip()}")
                changed += 1
            target.write(line)
    if changed != 1:
        fail(f"{changed} wires end at {sink}")


if __name__ == "__main__":
    main()
