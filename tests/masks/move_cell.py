#!/usr/bin/env python3
# ============================================================================
# move_cell.py      GDS copy with one cell placement moved
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one placement of a cell moved in the top cell")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_inv_2")
    parser.add_argument("--index", type=int, default=0, help="which placement of the cell, in file order")
    parser.add_argument("--dx", type=float, default=0.48, help="move in x, um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    placements = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if len(placements) <= arguments.index:
        sys.exit(f"move_cell.py: {len(placements)} placements of {arguments.cell} in {top.name}")

    instance = placements[arguments.index]
    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(arguments.dx, 0.0))
    print(f"move_cell: {arguments.cell} placement {arguments.index} moved from ({before.x:.3f}, {before.y:.3f}) "
          f"by {arguments.dx} um in x")
    layout.write(arguments.output)


if __name__ == "__main__":
    main()
