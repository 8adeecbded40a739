# ============================================================================
# gds_merge.py      Final GDS from the DEF with the kit's cell layouts
# ============================================================================

import os
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, and prints nothing
def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)

platform_dir = os.environ["PLATFORM_DIR"]
kit_dir      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros       = os.environ["MACROS"].split()
bond_pad     = os.environ["IO_BONDPAD_NAME"]


def macro_file(folder, name):
    for base in (platform_dir, os.path.join(kit_dir, "sg13g2_sram")):
        path = os.path.join(base, folder, name)
        if os.path.exists(path):
            return path
    fail(f"no {folder} view of {name}")


# ----------------------------------------------------------------------------
# Abstracts and layouts
# ----------------------------------------------------------------------------

lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", f"{bond_pad}.lef"),
]
lef_files += [macro_file("lef", f"{macro}.lef") for macro in macros]
lef_files += [os.path.abspath(path) for path in os.environ["BLACK_BOX_LEFS"].split()]

gds_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", f"{bond_pad}.gds"),
]
gds_files += [macro_file("gds", f"{macro}.gds") for macro in macros]

cell_layouts = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# Paths are absolute, so that no via or cell depends on the folder of the
# DEF. Cells found in the layouts above replace their abstracts; only the
# black boxes keep the geometry of their LEF.
options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.map_file              = os.path.join(platform_dir, "sg13g2.map")
config.lef_files             = lef_files
config.read_lef_with_def     = False
config.macro_layouts         = cell_layouts
config.macro_resolution_mode = 0
config.produce_fills         = True
options.lefdef_config = config

chip = pya.Layout()
chip.read(def_file, options)
top = chip.top_cell()

# ----------------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------------

# A black box is drawn as its pins alone (drawing, pin and label shapes),
# with no device and no obstruction, so that the decks compare its pins and
# check spacing to them. Its abstract has a FOREIGN cell, which the DEF
# reader leaves empty. Its outline also gets the kit's NoMetFiller layer,
# which keeps the metal fill off the area that its own layout will take.
drawing = {}
pin     = {}
label   = {}
with open(os.path.join(platform_dir, "sg13g2.map")) as map_file:
    for line in map_file:
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            label[purposes[0].split("/")[0]] = (number, datatype)
        elif "NET" in purposes:
            drawing[name] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin[name] = (number, datatype)

no_fill = chip.layer(160, 0)
units   = 1.0 / chip.dbu
for path in os.environ["BLACK_BOX_LEFS"].split():
    pin_name = None
    layer    = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = chip.cell(words[1])
                if cell is None:
                    fail(f"black box {words[1]} is not in the DEF")
                cell.clear()
            elif words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                cell.shapes(no_fill).insert(pya.Box(0, 0, round(width * units), round(height * units)))
            elif words[0] == "PIN":
                pin_name = words[1]
            elif words[0] == "OBS":
                pin_name = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin_name is not None:
                box = pya.Box(*[round(float(value) * units) for value in words[1:5]])
                cell.shapes(chip.layer(*drawing[layer])).insert(box)
                cell.shapes(chip.layer(*pin[layer])).insert(box)
                cell.shapes(chip.layer(*label[layer])).insert(pya.Text(pin_name, pya.Trans(box.center())))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell that the top instantiates has a layout
empty = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"no layout for {', '.join(sorted(set(empty)))}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(output, save)
print(f"gds_merge: {top.name} written to {output}")
