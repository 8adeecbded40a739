# ============================================================================
# fill.py      Activ, GatPoly and metal fill of the chip
# ============================================================================

import os

import pya

chip = pya.Layout()
chip.read(input)
top = chip.top_cell()


def microns(value):
    return round(value / chip.dbu)


# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------

# Fill stays inside the seal ring and off every cell, so that no device
# layer lies over a cell. The margin covers the cells' wells and implants,
# which reach beyond their outlines, and the fill rules' spacings to them.
margin = microns(2.0)

seal = pya.Region(top.begin_shapes_rec(chip.layer(39, 0))).merged()
inside = seal.holes().merged().sized(-margin)

# The seal ring and the kit's metal fill cells are no keep-out. The black
# boxes also keep out metal fill, since their own layouts are not drawn here.
fill_only = set()
for cell in chip.each_cell():
    layers = [chip.get_info(index) for index in chip.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    if layers and all(info.datatype == 22 for info in layers):
        fill_only.add(cell.cell_index())

black_boxes = set()
for path in os.environ["BLACK_BOX_LEFS"].split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words and words[0] == "MACRO":
                black_boxes.add(words[1])

outlines = pya.Region()
unfilled = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring") or instance.cell_index in fill_only:
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name in black_boxes:
        unfilled.insert(instance.bbox())
outlines.merge()

area = inside - outlines.sized(margin)

# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

# One tile holds an Activ square and a GatPoly bar beside it, 1.1 um apart
# in both directions, so that no fill transistor is formed.
pitch_x = microns(9.4)
pitch_y = microns(5.0)

tile = chip.create_cell("chimes_fill_activ_gatpoly")
tile.shapes(chip.layer(1, 22)).insert(pya.Box(0, 0, microns(5.0), microns(4.2)))
tile.shapes(chip.layer(5, 22)).insert(pya.Box(microns(6.1), 0, microns(8.3), microns(4.2)))

top.fill_region(area, tile.cell_index(), pya.Box(0, 0, pitch_x, pitch_y), pya.Point(0, 0))

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# The kit's metal fill keeps 1.5 to 2 um from every wire, which leaves the
# routed core under the 25% that each 800 um window needs. Squares of 1 um
# are added in the gaps, at the fill's minimum space of 0.42 um from wires,
# from the kit's fill and from each other. They lie on one grid from the
# die's origin, since fill placed per gap falls off the 5 nm grid.
metal_layers  = (8, 10, 30, 50, 67)
metal_space   = microns(0.42)
square        = microns(1.0)
square_pitch  = microns(1.42)
trans_layer   = chip.layer(26, 0)
metal_inside  = inside - unfilled.sized(metal_space)

for number in metal_layers:
    tiles = pya.TilingProcessor()
    tiles.dbu = chip.dbu
    tiles.threads = 4
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(5.0, 5.0)
    tiles.input("inside", metal_inside)
    for name, datatype in (("wires", 0), ("filler", 22), ("blocked", 23), ("slits", 24)):
        tiles.input(name, chip, top.cell_index(), chip.layer(number, datatype))
    tiles.input("trans", chip, top.cell_index(), trans_layer)
    free = pya.Region()
    tiles.output("free", free)
    tiles.var("space", metal_space)
    tiles.var("trans_space", microns(1.0))
    tiles.queue("""
        var keep_out = (wires + filler + blocked + slits).sized(space) + trans.sized(trans_space);
        _output(free, (inside & _tile) - keep_out)
    """)
    tiles.execute(f"metal fill {number}")

    metal_tile = chip.create_cell(f"chimes_fill_metal_{number}")
    metal_tile.shapes(chip.layer(number, 22)).insert(pya.Box(0, 0, square, square))
    top.fill_region(free.merged(), metal_tile.cell_index(), pya.Box(0, 0, square_pitch, square_pitch), pya.Point(0, 0))

# ----------------------------------------------------------------------------
# Densities
# ----------------------------------------------------------------------------

die = top.bbox().area()
for name, number in (("Activ", 1), ("GatPoly", 5)):
    drawn = pya.Region(top.begin_shapes_rec(chip.layer(number, 0)))
    drawn += pya.Region(top.begin_shapes_rec(chip.layer(number, 22)))
    print(f"fill: {name} density {100.0 * drawn.merged().area() / die:.2f}%")

save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(output, save)
print(f"fill: {top.name} written to {output}")
