# ============================================================================
# fill.py      Activ, GatPoly and metal fill of the chip
# ============================================================================

import multiprocessing
import os
import sys

import pya

chip = pya.Layout()
chip.read(input)
top = chip.top_cell()


def microns(value):
    return round(value / chip.dbu)


# KLayout ends with status 0 when sys.exit is given a message, so the
# message is printed and the status set apart
def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def write(layout, path):
    save = pya.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(path, save)


# ----------------------------------------------------------------------------
# Copy for the kit's Activ and GatPoly fill
# ----------------------------------------------------------------------------

# The kit's Activ and GatPoly step reads every cell flat, and on this die it
# passed 22 GB within eight minutes. It runs instead on a copy that holds the
# seal ring and, for every other instance, its extent on the kit's Activ and
# GatPoly nofill layers. No device layer may lie over a cell in any case. The
# margin covers the fill rules' spacings to the cells' own device shapes.
device_margin = microns(2.0)

if globals().get("step") == "outlines":
    copy = pya.Layout()
    copy.dbu = chip.dbu
    copy_top = copy.create_cell(top.name)
    outlines = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("sealring"):
            seal_ring = copy.create_cell(instance.cell.name)
            seal_ring.copy_tree(instance.cell)
            copy_top.insert(pya.CellInstArray(seal_ring.cell_index(), instance.trans))
        else:
            outlines.insert(instance.bbox())
    if not top.shapes(chip.layer(1, 0)).is_empty() or not top.shapes(chip.layer(5, 0)).is_empty():
        fail("the top cell holds Activ or GatPoly of its own")

    outlines = outlines.merged().sized(device_margin)
    for number in (1, 5):
        copy_top.shapes(copy.layer(number, 23)).insert(outlines)
    write(copy, output)
    print(f"fill: outlines of {top.name} written to {output}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Kit's Activ and GatPoly fill
# ----------------------------------------------------------------------------

# The kit's metal fill cells hold fill layers alone (datatype 22)
def fill_only(cell):
    layout = cell.layout()
    layers = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    return bool(layers) and all(info.datatype == 22 for info in layers)


outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring") and not fill_only(instance.cell):
        outlines.insert(instance.bbox())
outlines.merge()

# Fill cells of the copy into the chip
kit = pya.Layout()
kit.read(activ_fill)
cell_map = {}
for instance in kit.top_cell().each_inst():
    source = instance.cell
    if source.name.startswith("sealring"):
        continue
    if source.cell_index() not in cell_map:
        target = chip.create_cell(source.name)
        target.copy_shapes(source)
        cell_map[source.cell_index()] = target.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = cell_map[source.cell_index()]
    top.insert(array)

# Every fill shape must stay clear of the cells
for number in (1, 5):
    fill = pya.Region(top.begin_shapes_rec(chip.layer(number, 22)))
    if not (fill & outlines).is_empty():
        fail(f"layer {number}/22 lies over a cell")

die = top.bbox_per_layer(chip.layer(39, 4))
for name, number, datatypes in (("Activ", 1, (0, 20, 22)), ("GatPoly", 5, (0, 22))):
    drawn = pya.Region()
    for datatype in datatypes:
        drawn += pya.Region(top.begin_shapes_rec(chip.layer(number, datatype)))
    print(f"fill: {name} density {100.0 * drawn.merged().area() / die.area():.2f}%")

# ----------------------------------------------------------------------------
# Metal fill in the gaps
# ----------------------------------------------------------------------------

# The kit's metal fill places squares of 1 um at a 2.5 to 3 um pitch, and
# of 3.5 to 4 um at a 5 to 6 um pitch, on a fixed grid and only where a
# square fits whole. In the routed core the room between wires lies in
# strips along the tracks, where few of them fit, so some 800 um windows
# stay under 25%. Each gap that the kit leaves is therefore filled with
# rectangles as wide as the gap, within the kit's fill rules (MnFil.a1, a2,
# b, c and d). Streets on a 5 um grid from the die's origin cut the gaps
# into pieces of 4.58 um at most, so a tile that ends on a street can be
# filled on its own.
#
# A tile is filled only up to the target, largest pieces first. The pieces
# keep 1 um from wires, which cuts the coupling to a wire beside them to a
# third of that at the minimum space, and come to 0.42 um only where the
# tile cannot reach the target otherwise.
metal_layers   = (8, 10, 30, 50, 67)
metal_space    = microns(0.42)
metal_width    = microns(1.0)
trans_space    = microns(1.0)
street_pitch   = microns(5.0)
tile_size      = 40 * street_pitch
target_density = 0.35
wire_spaces    = [microns(1.0)] * 2 + [metal_space] * 2
threads        = int(os.environ.get("FILL_THREADS", "4"))

seal = pya.Region(top.begin_shapes_rec(chip.layer(39, 0))).merged()
inside = seal.holes().merged()


def flat(number, datatype, box):
    return pya.Region(top.begin_shapes_rec_touching(chip.layer(number, datatype), box))


def streets(box):
    lines = pya.Region()
    half = metal_space // 2
    for step in range(box.left // street_pitch, box.right // street_pitch + 2):
        x = step * street_pitch
        lines.insert(pya.Box(x - half, box.bottom, x + metal_space - half, box.top))
    for step in range(box.bottom // street_pitch, box.top // street_pitch + 2):
        y = step * street_pitch
        lines.insert(pya.Box(box.left, y - half, box.right, y + metal_space - half))
    return lines.merged()


# Boxes shrink to the 5 nm grid, since gaps beside the corners' 45 degree
# edges end off it
grid = microns(0.005)


def on_grid(box):
    left   = -(-box.left // grid) * grid
    bottom = -(-box.bottom // grid) * grid
    right  = box.right // grid * grid
    top    = box.top // grid * grid
    if min(right - left, top - bottom) < metal_width:
        return None
    return pya.Box(left, bottom, right, top)


def largest_part(polygon):
    best = None
    for part in polygon.decompose_convex(pya.Polygon.PO_any):
        if not part.is_box():
            continue
        box = on_grid(part.bbox())
        if box is not None and (best is None or box.area() > best.area()):
            best = box
    return best


def fill_tile(job):
    number, left, bottom = job
    tile = pya.Box(left, bottom, left + tile_size, bottom + tile_size) & die
    frame = tile.enlarged(microns(2.0), microns(2.0))
    tile_region = pya.Region(tile)
    area = tile.area()

    wires = (flat(number, 0, frame) + flat(number, 23, frame) + flat(number, 24, frame)).merged()
    kit_fill = flat(number, 22, frame).merged()
    keep_out = kit_fill.sized(metal_space) + flat(26, 0, frame).sized(trans_space) + flat(160, 0, frame).sized(metal_space)
    room = (inside & tile_region) - keep_out - streets(tile)

    wire_area = (flat(number, 0, frame) & tile_region).merged().area()
    kit_area = (kit_fill & tile_region).merged().area()
    needed = target_density * area - wire_area - kit_area

    added = []
    added_area = 0
    chosen = pya.Region()
    half = metal_width // 2
    for space in wire_spaces:
        if added_area >= needed:
            break
        free = room - wires.sized(space) - chosen.sized(metal_space)
        pieces = free.sized(-half).sized(half)
        candidates = [on_grid(polygon.bbox()) for polygon in pieces.rectangles().each()]
        candidates = [box for box in candidates if box is not None]
        for polygon in pieces.non_rectangles().each():
            box = largest_part(polygon)
            if box is not None:
                candidates.append(box)

        # Pieces left apart by a neck under the minimum width can lie closer
        # than the fill space, and both are dropped
        found = pya.Region()
        for box in candidates:
            found.insert(box)
        errors = found.space_check(metal_space).polygons(1)
        for box in sorted(candidates, key=lambda box: -box.area()):
            if added_area >= needed:
                break
            if pya.Region(box).interacting(errors).is_empty():
                chosen.insert(box)
                added.append((box.left, box.bottom, box.right, box.top))
                added_area += box.area()
    return number, left, bottom, wire_area, kit_area, added_area, area, added


for number, datatype in [(number, datatype) for number in metal_layers for datatype in (0, 22, 23, 24)] + [(26, 0), (160, 0)]:
    chip.layer(number, datatype)

jobs = []
for number in metal_layers:
    for bottom in range(0, die.top, tile_size):
        for left in range(0, die.right, tile_size):
            jobs.append((number, left, bottom))

with multiprocessing.get_context("fork").Pool(threads) as pool:
    results = pool.map(fill_tile, jobs, chunksize=4)

tiles = {}
for number, left, bottom, wire_area, kit_area, added_area, area, added in results:
    layer = chip.layer(number, 22)
    for box in added:
        top.shapes(layer).insert(pya.Box(*box))
    tiles[(number, left, bottom)] = (wire_area, kit_area, added_area, area)

# ----------------------------------------------------------------------------
# Metal densities
# ----------------------------------------------------------------------------

# Windows of 800 um at a 400 um step from the die's origin, as the kit's
# density rules count them. The kit's check adds a row and a column of
# windows on the top and right edges, which are not listed here.
window_size = 4 * tile_size
window_step = 2 * tile_size
print("fill: layer  window (um)    wires %   kit fill %  gap fill %  total %")
for number in metal_layers:
    lowest = 100.0
    for bottom in range(0, die.top - window_size + 1, window_step):
        for left in range(0, die.right - window_size + 1, window_step):
            sums = [0, 0, 0, 0]
            for x in range(left, left + window_size, tile_size):
                for y in range(bottom, bottom + window_size, tile_size):
                    sums = [total + value for total, value in zip(sums, tiles[(number, x, y)])]
            wires, kit_fill, gap_fill = [100.0 * value / sums[3] for value in sums[:3]]
            total = wires + kit_fill + gap_fill
            lowest = min(lowest, total)
            print(f"fill: {number:>5}  {left * chip.dbu:>5.0f} {bottom * chip.dbu:>5.0f}   "
                  f"{wires:>7.2f}   {kit_fill:>9.2f}  {gap_fill:>9.2f}  {total:>7.2f}")
    print(f"fill: layer {number} lowest window {lowest:.2f}%")

write(chip, output)
print(f"fill: {top.name} written to {output}")
