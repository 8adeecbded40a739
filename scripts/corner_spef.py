#!/usr/bin/env python3
# ============================================================================
# corner_spef.py      Corner SPEF scaled from the nominal extraction
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Corner SPEF scaled from the nominal extraction")
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--capacitance-factor", required=True, type=float)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    factor = arguments.capacitance_factor
    section = None
    nets = 0
    with open(arguments.nominal) as spef, open(arguments.output, "w") as out:
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET"):
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*") and not line[1:2].isdigit():
                section = None
            elif section == "cap" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"corner_spef.py: unread capacitance line '{line.strip()}'")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
            if line.startswith("*DESIGN_FLOW"):
                out.write(f"// Corner {arguments.corner}: every capacitance of the nominal extraction times {factor}\n")
    if nets == 0:
        sys.exit(f"corner_spef.py: {arguments.nominal} holds no nets")
    print(f"{arguments.output}: {nets} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
