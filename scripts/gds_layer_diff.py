#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py      Flat layer-by-layer XOR of two GDS files
# ============================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch; every other layer of the kit is
# a base layer
BACK_END = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
            "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}

DEFAULT_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def read_layer_table(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")[:2]
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise SystemExit(f"gds_layer_diff.py: no layer in {path}")
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layer_diff.py: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def frozen_layers(words, names, layers):
    chosen = set()
    for word in words:
        matches = set()
        for key in layers:
            base = names.get(key, "").split(".")[0]
            if word == "base" and base not in BACK_END:
                matches.add(key)
            elif word == base or word == names.get(key) or word == f"{key[0]}/{key[1]}":
                matches.add(key)
        if word != "base" and not matches and word not in {name.split(".")[0] for name in names.values()}:
            raise SystemExit(f"gds_layer_diff.py: no layer named {word} in the layer table")
        chosen |= matches
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Flat XOR of two GDS files' top cells, layer by layer")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--output", help="report file; the terminal gets the summary")
    parser.add_argument("--frozen", default="",
                        help="comma-separated layers that must not differ: kit names such as TopMetal2, "
                             "NAME.PURPOSE, LAYER/DATATYPE, or base for every layer but the metals and vias")
    parser.add_argument("--layer-table", default=DEFAULT_TABLE)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    names = read_layer_table(arguments.layer_table)
    start = time.time()

    # Layouts
    first, first_top = read_top(arguments.first)
    second, second_top = read_top(arguments.second)
    if abs(first.dbu - second.dbu) > 1e-9:
        raise SystemExit(f"gds_layer_diff.py: database units differ, {first.dbu} and {second.dbu} um")
    layers = sorted(layers_of(first) | layers_of(second))
    loaded = time.time() - start

    # Deep mode, which took half the time of 400 um tiles on the chip
    # before fill
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for layer, datatype in layers:
        info = db.LayerInfo(layer, datatype)
        first_region = db.Region(first_top.begin_shapes_rec(first.layer(info)), store)
        second_region = db.Region(second_top.begin_shapes_rec(second.layer(info)), store)
        difference = first_region ^ second_region
        area = difference.area() * first.dbu * first.dbu
        rows.append((names.get((layer, datatype), "unnamed"), layer, datatype, difference.count(), area))
    compared = time.time() - start - loaded
    differing = [row for row in rows if row[3] > 0]

    frozen = frozen_layers([word for word in arguments.frozen.split(",") if word], names, layers)
    broken = [row for row in differing if (row[1], row[2]) in frozen]

    lines = [
        f"# Flat comparison of the top cells {first_top.name} and {second_top.name}, layer by layer",
        f"# first:   {arguments.first}",
        f"# second:  {arguments.second}",
        f"# Polygons and area (um2) of the XOR of each layer, flat.",
        f"# Texts are not compared.",
        f"#",
        f"{'# layer':<24} {'gds':>7} {'polygons':>10} {'area_um2':>14}  state",
    ]
    for name, layer, datatype, count, area in rows:
        state = "differs" if count else "same"
        if count and (layer, datatype) in frozen:
            state = "differs, frozen"
        lines.append(f"{name:<24} {f'{layer}/{datatype}':>7} {count:>10} {area:>14.3f}  {state}")
    summary = f"masks: {len(rows)} layers compared, {len(differing)} differ"
    if differing:
        summary += ": " + ", ".join(row[0] if row[0] != "unnamed" else f"{row[1]}/{row[2]}" for row in differing)
    lines.append(f"# {summary}")
    if arguments.frozen:
        verdict = "FAIL" if broken else "PASS"
        frozen_line = f"{verdict}  frozen layers ({arguments.frozen}): {len(frozen)} layers, {len(broken)} differ"
        lines.append(f"# {frozen_line}")
    timing = f"masks: read in {loaded:.1f} s, compared in {compared:.1f} s on {arguments.threads} threads"
    lines.append(f"# {timing}")

    if arguments.output:
        with open(arguments.output, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(summary)
        if arguments.frozen:
            print(frozen_line)
        print(timing)
    else:
        print("\n".join(lines))

    if broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
