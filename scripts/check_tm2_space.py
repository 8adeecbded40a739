#!/usr/bin/env python3
# ============================================================================
# check_tm2_space.py      TopMetal2 space beside wide lines (TM2.bR)
# ============================================================================

# The kit's layout rule TM2.bR: two TopMetal2 lines that run side by side
# for more than 50 um, one of them wider than 5 um, stand at least 5 um
# apart. The kit's deck checks it as a separation against the wide part of
# the same layer, which the wide line's own edge shields, so two wide lines
# 4 um apart give no marker there. This check measures the space itself.
#
# Usage: klayout -zz -r check_tm2_space.py -rd gds=GDS -rd top=CELL

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)
SPACE     = 5.0
WIDE      = 5.0
RUN       = 50.0


def fail(message):
    print(f"FAIL  tm2-space  {message}")
    sys.exit(1)


def main():
    names = globals()
    if "gds" not in names or "top" not in names:
        fail("needs -rd gds=GDS -rd top=CELL")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"can't read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {gds}")

    def region(pair):
        index = layout.find_layer(*pair)
        return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))

    metal = region(TOPMETAL2)
    if metal.is_empty():
        fail(f"no TopMetal2 in {top}")
    metal = (metal - region(INDUCTOR)).merged()

    # Lines wider than 5 um, and each pair of edges closer than 5 um over a
    # run of more than 50 um that has one edge on such a line
    unit = layout.dbu
    half = round(WIDE / 2 / unit)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(SPACE / unit), False, db.Metrics.Euclidian, None, round(RUN / unit) + 1, None)
    found = []
    for pair in pairs.each():
        touches = [not wide.interacting(db.Region(edge.bbox().enlarged(1, 1))).is_empty()
                   for edge in (pair.first, pair.second)]
        if any(touches):
            centre = pair.bbox().center()
            found.append((centre.x * unit, centre.y * unit, pair.distance() * unit))

    print(f"INFO  tm2-space  {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE} um, "
          f"{pairs.count()} pairs under {SPACE} um over more than {RUN} um")
    if found:
        places = ", ".join(f"({x:.2f}, {y:.2f}) {space:.2f} um" for x, y, space in found)
        fail(f"rule/TM2.bR: {len(found)} of 'space beside a line wider than {WIDE} um over a run of more "
             f"than {RUN} um is {SPACE} um' at {places} in {top}")
    print(f"PASS  tm2-space  rule/TM2.bR: no space under {SPACE} um beside a line wider than {WIDE} um in {top}")


main()
