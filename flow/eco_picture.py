# ============================================================================
# eco_picture.py      Close view of the ECO's nets at the east edge
# ============================================================================

import os
import sys

import pya


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


platform_dir = os.environ["PLATFORM_DIR"]
kit_dir      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros       = os.environ["MACROS"].split()
bond_pad     = os.environ["IO_BONDPAD_NAME"]


def macro_lef(name):
    for base in (platform_dir, os.path.join(kit_dir, "sg13g2_sram")):
        path = os.path.join(base, "lef", name + ".lef")
        if os.path.exists(path):
            return path
    fail(f"no LEF of {name}")


# ----------------------------------------------------------------------------
# DEF with abstracts, each shape tagged with its net
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.map_file            = os.path.join(platform_dir, "sg13g2.map")
config.lef_files           = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                              os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
                              os.path.join(platform_dir, "lef", "sg13g2_io.lef"),
                              os.path.join(platform_dir, "lef", f"{bond_pad}.lef")] \
                             + [macro_lef(macro) for macro in macros] \
                             + [os.path.abspath(path) for path in os.environ["BLACK_BOX_LEFS"].split()]
config.read_lef_with_def       = False
config.produce_cell_outlines   = True
config.cell_outline_layer      = "OUTLINE"
config.produce_fills           = False
config.net_property_name       = "net"
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

with open(nets_file) as handle:
    changed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

# ----------------------------------------------------------------------------
# Changed nets on a layer of their own
# ----------------------------------------------------------------------------

routing = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
marked  = layout.layer(1000, 0)
found   = set()
flat    = top.dup()
flat.flatten(True)
for name, number in routing.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for shape in flat.shapes(index).each():
        net = shape.property("net")
        if net is not None and net.replace("\\", "") in changed:
            flat.shapes(marked).insert(shape.polygon)
            found.add(net)
if not found:
    fail("no shape of a changed net in the DEF")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = flat
view.max_hier()
view.clear_layers()


def show(layer, datatype, colour, fill, pattern, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = colour
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


outline = layout.find_layer("OUTLINE")
if outline is not None:
    show(layout.get_info(outline).layer, layout.get_info(outline).datatype, 0x707070, 0x303030, 1)
for name, number in routing.items():
    show(number, 0, 0x2c3440, 0x2c3440, 1)
show(1000, 0, 0xff4040, 0xff4040, 0, 3)

view.set_config("background-color", "#000000")
x0, y0, x1, y1 = (float(value) for value in area.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(picture, int(width), int(round(int(width) * (y1 - y0) / (x1 - x0))))
print(f"eco_picture: {len(found)} changed nets drawn into {picture}")
