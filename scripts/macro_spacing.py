#!/usr/bin/env python3
# ============================================================================
# macro_spacing.py      Macro spacing from edge layers and the kit's rules
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL  macro-spacing  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layers and rules of the kit's deck
# ----------------------------------------------------------------------------

def layer_names(deck):
    names = {}
    with open(os.path.join(deck, "layers_def.drc")) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)_(drw|pin) = get_polygons\((\d+), (\d+)\)", line)
            if match:
                names[(int(match.group(3)), int(match.group(4)))] = match.group(1)
    return names


# The loop of a metal or via table runs over a list such as
# [metal2_drw, metal3_drw], and its rule names carry the number
def loop_numbers(text):
    match = re.search(r"(\w+)(?:\.zip\(\w+\))?\.each_with_index", text)
    if not match:
        return []
    items = re.search(re.escape(match.group(1)) + r"\s*=\s*\[([^\]]*)\]", text)
    return [int(number) for number in re.findall(r"(\d+)_drw", items.group(1))] if items else []


SAME_LAYER = [
    re.compile(r"Min\. (\w+) space(?: or notch)?(?! to)\b"),
    re.compile(r"Min\. space of (\w+) lines"),
    re.compile(r"PWell width between (\w+) regions"),
]


def space_rules(deck, values):
    rules = []
    for path in sorted(glob.glob(os.path.join(deck, "feol", "*.drc")) + glob.glob(os.path.join(deck, "beol", "*.drc"))):
        with open(path) as handle:
            text = handle.read()
        keys = dict(re.findall(r"(\w+_value)\s*=\s*drc_rules\['(\w+)'\]", text))
        numbers = loop_numbers(text)
        for match in re.finditer(r"\.output\(\s*(['\"])(.+?)\1\s*,\s*(['\"])(.+?)\3\s*\)", text, re.S):
            name, description = match.group(2), " ".join(match.group(4).split())
            if " space to " in description:
                continue
            variables = re.findall(r"#\{(\w+_value)\}", description)
            if len(variables) != 1 or variables[0] not in keys:
                continue
            value = float(values[keys[variables[0]]])
            for number in (numbers if "#{" in name else [None]):
                rule = name.replace("#{met_no}", str(number)).replace("#{via_no}", str(number))
                text_of_rule = re.sub(r"#\{(met_no|via_no)\}", str(number), description)
                for pattern in SAME_LAYER:
                    found = pattern.search(text_of_rule.replace("Metal(n)", f"Metal{number}"))
                    if found:
                        rules.append((found.group(1).lower(), rule, value))
                        break
    return rules


# ----------------------------------------------------------------------------
# Macro outlines and shapes
# ----------------------------------------------------------------------------

def lef_macro(path):
    size = None
    shapes = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "LAYER":
                layer = words[1].lower()
            elif words[0] == "RECT" and layer:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None:
        fail(f"no SIZE in {path}")
    return size, shapes


# Nearest distance of a layer's shapes to each edge (west, south, east,
# north); negative where a shape lies outside the outline
def edge_distances(box, width, height):
    left, bottom, right, top = box
    return (left, bottom, width - right, height - top)


def gds_edges(path, cell_name, width, height, names):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in {path}")
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        shapes = db.Region(cell.begin_shapes_rec(index))
        if not shapes.is_empty():
            boxes[name] = boxes[name] + shapes.bbox() if name in boxes else shapes.bbox()
    edges = {}
    for name, box in boxes.items():
        microns = box.to_dtype(layout.dbu)
        edges[name] = edge_distances((microns.left, microns.bottom, microns.right, microns.top), width, height)
    return edges


def lef_edges(shapes, width, height):
    edges = {}
    for layer, rects in shapes.items():
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        edges[layer] = edge_distances(box, width, height)
    return edges


def site_size(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^SITE\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not found:
        fail(f"no site {name} in {path}")
    return float(found.group(1)), float(found.group(2))


def view(folders, name):
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    fail(f"no view {name} in {', '.join(folders)}")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Macro spacing from edge layers and the kit's rules")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("MACROS", "").split())
    parser.add_argument("--black-boxes", nargs="*", default=os.environ.get("BLACK_BOX_LEFS", "").split())
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--site", default=os.environ.get("PLACE_SITE", "CoreSite"))
    parser.add_argument("--expect", type=float, help="setting that must equal the derived spacing")
    arguments = parser.parse_args()
    if not arguments.macros or not arguments.platform_dir or not arguments.pdk_root:
        fail("macros, platform folder and kit folder are needed")

    kit = os.path.join(arguments.pdk_root, "ihp-sg13g2")
    deck = os.path.join(kit, "libs.tech", "klayout", "tech", "drc", "rule_decks")
    with open(os.path.join(deck, "sg13g2_tech_default.json")) as handle:
        values = json.load(handle)["drc_rules"]
    grid = float(values["grid"])
    names = layer_names(deck)
    rules = space_rules(deck, values)
    if not rules:
        fail("no space rule read from the deck")

    # The platform's view of a macro comes first, as in the flow
    sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
    edges = {}
    for macro in arguments.macros:
        width, height = lef_macro(view([os.path.join(arguments.platform_dir, "lef"), os.path.join(sram, "lef")], f"{macro}.lef"))[0]
        gds = view([os.path.join(arguments.platform_dir, "gds"), os.path.join(sram, "gds")], f"{macro}.gds")
        edges[macro] = gds_edges(gds, macro, width, height, names)
    for path in arguments.black_boxes:
        (width, height), shapes = lef_macro(path)
        edges[os.path.splitext(os.path.basename(path))[0] + " (abstract)"] = lef_edges(shapes, width, height)

    # A neighbour's shape may stand at its own outline, so a layer needs
    # its largest space less its own distance to the edge
    largest = {}
    for layer, rule, value in rules:
        if layer not in largest or value > largest[layer][1]:
            largest[layer] = (rule, value)

    labels = [re.sub(r"^RM_IHPSG13_|_c\d+_bm_bist$", "", macro) for macro in edges]
    rows = []
    for layer in sorted({layer for layers in edges.values() for layer in layers}):
        distances = []
        for macro in edges:
            sides = edges[macro].get(layer)
            distances.append(None if sides is None else max(0.0, min(sides)))
        nearest = min(distance for distance in distances if distance is not None)
        rule, value = largest.get(layer, ("-", None))
        need = max(0.0, value - nearest) if value is not None else 0.0
        rows.append((layer, distances, rule, value, need))
    rows.sort(key=lambda row: (-row[4], row[0]))

    print("Nearest shape of each layer to a macro outline (um), and the space it needs")
    print(f"{'layer':<10}" + "".join(f" {label:>24}" for label in labels) + f"  {'rule':<7} {'space':>6} {'needs':>6}")
    for layer, distances, rule, value, need in rows:
        cells = "".join(f" {'-' if distance is None else f'{distance:.3f}':>24}" for distance in distances)
        space = "-" if value is None else f"{value:.2f}"
        print(f"{layer:<10}{cells}  {rule:<7} {space:>6} {need:>6.2f}")

    # The macros stand off the rows, with halos that cut whole rows, and
    # the capture strips below them hold whole rows. A spacing of whole
    # rows keeps every row beside a moved macro, so the rule's figure is
    # rounded up to the row height, the coarser step of the site.
    layer, distances, rule, value, need = rows[0]
    site_width, row_height = site_size(os.path.join(arguments.platform_dir, "lef", "sg13g2_stdcell.lef"), arguments.site)
    step = max(site_width, row_height)
    spacing = math.ceil(round(need / step, 6)) * step
    if abs(spacing / grid - round(spacing / grid)) > 1e-6:
        fail(f"{spacing:.3f} um is off the {grid} um manufacturing grid")
    print(f"{rule} ({value:.2f} um) on {layer}, which reaches the outline, needs {need:.3f} um; "
          f"in whole rows of {row_height} um the macro spacing is {spacing:.3f} um")

    if arguments.expect is not None:
        if abs(arguments.expect - spacing) > grid / 10:
            fail(f"the setting is {arguments.expect:.3f} um, the rules need {spacing:.3f} um")
        print(f"PASS  macro-spacing  the setting of {arguments.expect:.3f} um is the derived spacing")


if __name__ == "__main__":
    main()
