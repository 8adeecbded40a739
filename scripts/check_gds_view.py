#!/usr/bin/env python3
# ============================================================================
# check_gds_view.py      Top cell, seal ring and fill of the GDS view
# ============================================================================

import argparse
import sys

import klayout.db as db

# Seal ring (EdgeSeal drawing) and the fill datatype on Activ, GatPoly and
# the five thin metals
SEAL_RING = (39, 0)
FILL = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22)]


def main():
    parser = argparse.ArgumentParser(description="Top cell, seal ring and fill of the GDS view")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, not {arguments.top} alone")
        top = layout.cell(arguments.top)
    else:
        top = layout.top_cell()

    def bbox(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None or top is None:
            return None
        box = top.dbbox_per_layer(index)
        return None if box.empty() else box

    seal = bbox(*SEAL_RING)
    if seal is None:
        failures.append("no seal ring")
    else:
        print(f"gds: top {arguments.top}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um, "
              f"seal ring {seal.width():.1f} x {seal.height():.1f} um")
    missing = [f"{layer}/{datatype}" for layer, datatype in FILL if bbox(layer, datatype) is None]
    if missing:
        failures.append(f"no fill on {', '.join(missing)}")
    else:
        print(f"gds: fill on {', '.join(f'{layer}/{datatype}' for layer, datatype in FILL)}")

    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
