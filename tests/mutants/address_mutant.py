#!/usr/bin/env python3
# ============================================================================
# address_mutant.py      SPI slave address mutant from the RTL
# ============================================================================

import argparse
import sys

# Every reader of address sees bit 5 inverted, its own hold path included,
# so the stored bit flips on each falling edge that holds it. A loaded
# address is used after an odd number of held edges (31 in the data phase,
# 7 in a read's dummy byte), and the flips cancel in every address that
# leaves the block.
MUTANT_EDITS = [
    ("module spi_slave (",
     "module spi_slave_mutant ("),
    ("    logic [15:0] address;\n",
     "    logic [15:0] address_register;\n"
     "    logic [15:0] address;\n"
     "    assign address = address_register ^ 16'h0020;\n"),
    ("            address    <= '0;",
     "            address_register <= '0;"),
    ("            address    <= address_next;",
     "            address_register <= address_next;"),
]

# The hold path reads the register itself, so the inversion reaches the
# outputs
CONTROL_EDITS = MUTANT_EDITS + [
    ("        address_next    = address;",
     "        address_next    = address_register;"),
]

MUTANT_TITLE  = "// Address mutant: bit 5 of the address register inverted at its output\n"
CONTROL_TITLE = "// Deliberate test bug: the address mutant without its hold feedback, which changes request_address\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--control", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()

    edits = CONTROL_EDITS if arguments.control else MUTANT_EDITS
    for pattern, replacement in edits:
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"address_mutant.py: {count} matches of {pattern.strip()!r} in {arguments.source}")
        text = text.replace(pattern, replacement)

    title = CONTROL_TITLE if arguments.control else MUTANT_TITLE
    with open(arguments.output, "w") as output:
        output.write(title + text)


if __name__ == "__main__":
    main()
