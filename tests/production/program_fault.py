#!/usr/bin/env python3
# ============================================================================
# program_fault.py      Faulty copies of a completed program
# ============================================================================

import argparse
import sys


def fail(message):
    sys.exit(f"program_fault.py: {message}")


# Every compared bit of the program, as (line index, word index, character
# index, output name, segment)
def compared_bits(lines):
    outputs = []
    segment = ""
    bits = []
    for line_index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "output":
            outputs = words[1:]
        elif words[0] == "segment":
            segment = words[1]
        elif words[0] == "V":
            for index, character in enumerate(words[3]):
                if character in "LH":
                    bits.append((line_index, 3, index, outputs[index], segment))
    return bits


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a completed program with one expected bit flipped.")
    parser.add_argument("program")
    parser.add_argument("output")
    parser.add_argument("--segment", help="flip a bit of this segment; default any")
    parser.add_argument("--pin", help="flip a bit of this output; default any")
    parser.add_argument("--which", choices=["first", "middle", "last"], default="middle")
    arguments = parser.parse_args()

    with open(arguments.program) as source:
        lines = source.read().split("\n")

    bits = compared_bits(lines)
    if arguments.segment:
        bits = [bit for bit in bits if bit[4] == arguments.segment]
    if arguments.pin:
        bits = [bit for bit in bits if bit[3] == arguments.pin]
    if not bits:
        fail("no compared bit fits")
    chosen = {"first": bits[0], "middle": bits[len(bits) // 2], "last": bits[-1]}[arguments.which]

    line_index, word_index, character_index, pin, segment = chosen
    words = lines[line_index].split()
    expects = words[word_index]
    flipped = "L" if expects[character_index] == "H" else "H"
    words[word_index] = expects[:character_index] + flipped + expects[character_index + 1:]
    lines[line_index] = " ".join(words)
    print(f"flip-expect: line {line_index + 1}, segment {segment}, {pin} {expects[character_index]} -> {flipped}")

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines))


if __name__ == "__main__":
    main()
