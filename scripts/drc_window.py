#!/usr/bin/env python3
# ============================================================================
# drc_window.py      Chip GDS clipped round a group of macros
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"drc_window: {message}", file=sys.stderr)
    sys.exit(1)


def view(folders, name):
    for folder in folders:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    fail(f"no view {name} in {', '.join(folders)}")


def main():
    parser = argparse.ArgumentParser(description="Chip GDS clipped round a group of macros")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--select", default=".", help="pattern of the macro instance names")
    parser.add_argument("--margin", type=float, default=10.0, help="room round the macros (um)")
    parser.add_argument("--top", default="drc_window")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("MACROS", "").split())
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()

    # Outline of the chosen macros from the DEF
    with open(arguments.def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    sram = os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    window = db.DBox()
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in arguments.macros:
            continue
        name = words[1].replace("\\", "")
        if not re.search(arguments.select, name):
            continue
        with open(view([os.path.join(arguments.platform_dir, "lef"), sram], f"{words[2]}.lef")) as handle:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = float(size.group(1)), float(size.group(2))
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        window += db.DBox(x, y, x + width, y + height)
        print(f"drc_window: {name} at ({x}, {y}) {place.group(3)}")
    if window.empty():
        fail(f"no macro matches {arguments.select}")
    window = window.enlarged(arguments.margin, arguments.margin)

    # Clip of the top cell, written alone under its own name
    chip = db.Layout()
    chip.read(arguments.gds)
    top = chip.top_cell()
    clip = chip.clip(top.cell_index(), window)
    chip.rename_cell(clip, arguments.top)
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    save.select_cell(clip)
    chip.write(arguments.output, save)
    print(f"drc_window: {window} of {top.name} written to {arguments.output}")


if __name__ == "__main__":
    main()
