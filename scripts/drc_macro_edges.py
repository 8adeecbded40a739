#!/usr/bin/env python3
# ============================================================================
# drc_macro_edges.py      Raw DRC markers in macro gaps and at macro edges
# ============================================================================

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL  drc-macro-edges  {message}")
    sys.exit(1)


def view(folders, name):
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    fail(f"no view {name} in {', '.join(folders)}")


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    fail(f"no SIZE in {path}")


# ----------------------------------------------------------------------------
# Macro outlines from the DEF
# ----------------------------------------------------------------------------

def macro_outlines(def_path, sizes):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        fail(f"no units or components in {def_path}")
    units = float(units.group(1))
    outlines = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            fail(f"{words[1]} is not placed")
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        outlines[words[1].replace("\\", "")] = (x, y, x + width, y + height)
    if not outlines:
        fail(f"no macro in {def_path}")
    return outlines


# Two macros that share a span on one axis face each other across the
# rectangle between them. At zero width it is the line they share.
def gaps(outlines, widest):
    found = {}
    names = sorted(outlines)
    for index, first in enumerate(names):
        ax0, ay0, ax1, ay1 = outlines[first]
        for second in names[index + 1:]:
            bx0, by0, bx1, by1 = outlines[second]
            low_x, high_x = max(ax0, bx0), min(ax1, bx1)
            low_y, high_y = max(ay0, by0), min(ay1, by1)
            if high_x > low_x and low_y >= high_y and low_y - high_y <= widest:
                found[(first, second)] = ((low_x, high_y, high_x, low_y), low_y - high_y)
            elif high_y > low_y and low_x >= high_x and low_x - high_x <= widest:
                found[(first, second)] = ((high_x, low_y, low_x, high_y), low_x - high_x)
    return found


# ----------------------------------------------------------------------------
# Markers of the deck's reports
# ----------------------------------------------------------------------------

# A deep run reports a marker in the cell that holds it, with the
# placements of that cell in its parents
def placements(root, top):
    parents = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None or cell.find("references") is None:
            continue
        if cell.findtext("variant"):
            name += ":" + cell.findtext("variant")
        parents[name] = [(ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans")))
                         for ref in cell.find("references").iter("ref")]

    def to_top(name, depth=0):
        if name == top:
            return [db.DCplxTrans()]
        if depth > 50 or not parents.get(name):
            fail(f"cell {name} has no placement in {top}")
        return [above * trans for parent, trans in parents[name] for above in to_top(parent, depth + 1)]

    return to_top


def markers(paths, top):
    found = []
    for path in paths:
        root = ElementTree.parse(path).getroot()
        to_top = placements(root, top)
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            points = []
            for value in item.iter("value"):
                points += [db.DPoint(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.text or "")]
            if not points:
                fail(f"{os.path.basename(path)}: a {rule} marker without coordinates")
            for trans in to_top(item.findtext("cell", "")):
                moved = [trans * point for point in points]
                xs, ys = [point.x for point in moved], [point.y for point in moved]
                found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return found


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Raw DRC markers in macro gaps and at macro edges")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="report databases, or folders of them")
    parser.add_argument("--top", default=os.environ.get("DESIGN_NAME", "chimes_chip"))
    parser.add_argument("--edge", type=float, default=3.0, help="band on each side of a macro edge (um)")
    parser.add_argument("--widest-gap", type=float, default=50.0, help="widest space between macros that holds no logic (um)")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("MACROS", "").split())
    parser.add_argument("--black-boxes", nargs="*", default=os.environ.get("BLACK_BOX_LEFS", "").split())
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()

    sram = os.path.join(arguments.pdk_root or "", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = {macro: lef_size(view([os.path.join(arguments.platform_dir or "", "lef"), sram], f"{macro}.lef"))
             for macro in arguments.macros}
    for path in arguments.black_boxes:
        sizes[os.path.splitext(os.path.basename(path))[0]] = lef_size(path)
    outlines = macro_outlines(arguments.def_path, sizes)
    facing = gaps(outlines, arguments.widest_gap)

    paths = []
    for entry in arguments.reports:
        paths += sorted(glob.glob(os.path.join(entry, "*.lyrdb"))) if os.path.isdir(entry) else [entry]
    if not paths:
        fail("no report database")
    for path in paths:
        if not os.path.exists(path):
            fail(f"no report database {path}")
    found = markers(paths, arguments.top)

    # Each marker counts once: in a gap first, then at an edge
    counts = {}
    in_gap = {pair: {} for pair in facing}
    at_edge = {}
    for rule, box in found:
        place = "elsewhere"
        for pair, (gap, width) in facing.items():
            if touches(box, gap):
                in_gap[pair][rule] = in_gap[pair].get(rule, 0) + 1
                place = "gap"
                break
        if place == "elsewhere":
            for name, outline in outlines.items():
                if touches(box, grown(outline, arguments.edge)) and not within(box, grown(outline, -arguments.edge)):
                    at_edge.setdefault(name, {})
                    at_edge[name][rule] = at_edge[name].get(rule, 0) + 1
                    place = "edge"
                    break
        counts.setdefault(rule, {"gap": 0, "edge": 0, "elsewhere": 0})[place] += 1

    print(f"{len(found)} markers in {len(paths)} report databases, {len(outlines)} macros, "
          f"{len(facing)} gaps of {arguments.widest_gap:g} um or less")
    print()
    print(f"{'rule':<14} {'in a gap':>9} {'at an edge':>11} {'elsewhere':>10}")
    for rule in sorted(counts):
        row = counts[rule]
        print(f"{rule:<14} {row['gap']:>9} {row['edge']:>11} {row['elsewhere']:>10}")
    total = {place: sum(row[place] for row in counts.values()) for place in ("gap", "edge", "elsewhere")}
    print(f"{'total':<14} {total['gap']:>9} {total['edge']:>11} {total['elsewhere']:>10}")

    print()
    print(f"{'gap':<64} {'width (um)':>10}  markers")
    for (first, second), (box, width) in sorted(facing.items()):
        rules = ", ".join(f"{count} {rule}" for rule, count in sorted(in_gap[(first, second)].items())) or "none"
        print(f"{first + ' / ' + second:<64} {width:>10.3f}  {rules}")
    for name in sorted(at_edge):
        rules = ", ".join(f"{count} {rule}" for rule, count in sorted(at_edge[name].items()))
        print(f"edge of {name}: {rules}")

    if total["gap"]:
        fail(f"{total['gap']} markers lie in a gap between macros")
    print(f"PASS  drc-macro-edges  no marker in the {len(facing)} gaps between macros")


if __name__ == "__main__":
    main()
