# ----------------------------------------------------------------------------
# fill.py  Density fill of the sealed GDS
# ----------------------------------------------------------------------------

import time
import pya

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
store = pya.DeepShapeStore()
store.threads = int(threads)


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, deep=True):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if deep:
        return pya.Region(top.begin_shapes_rec(index), store)
    return pya.Region(top.begin_shapes_rec(index))


def box_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), (x0, y0, x1, y1) in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell


# Fill shapes land flat in the top cell, so the GDS keeps the database's
# cells and no fill cell stands beside them
def lay(region, cell, width, height, pitch_x, pitch_y, space=None):
    if region.is_empty():
        return pya.Region(), 0
    holder = layout.create_cell(cell.name + "_TILES")
    footprint = pya.Box(0, 0, um(width), um(height))
    holder.fill_region(region, cell.cell_index(), footprint, pya.Vector(um(pitch_x), 0),
                       pya.Vector(0, um(pitch_y)), None, None, pya.Vector(), None)

    # The fitted origins are free, so each tile moves onto the 5 nm
    # manufacturing grid; the margins below leave room for that step
    grid = um(0.005)
    for instance in holder.each_inst():
        disp = instance.trans.disp
        snapped = pya.Vector(int(round(disp.x / grid)) * grid, int(round(disp.y / grid)) * grid)
        if snapped != disp:
            instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)

    # Each polygon of the region gets its own raster, so tiles of two
    # polygons that lie close together can come closer than the space; both
    # tiles of such a pair are left out
    placed = pya.Region()
    count = 0
    for index in layout.layer_indexes():
        tiles = pya.Region()
        tiles.insert(pya.Region(holder.begin_shapes_rec(index)))
        if tiles.is_empty():
            continue
        tiles.merged_semantics = False
        if space is not None:
            crowded = tiles.isolated_check(um(space)).polygons(1)
            tiles = tiles.not_interacting(crowded)
        top.shapes(index).insert(tiles)
        placed += tiles
        count = max(count, tiles.count())
    holder.prune_cell()
    return placed, count


def report(name, count):
    print("fill %-10s %9d tiles  %5.0f s" % (name, count, time.time() - started), flush=True)


# ----------------------------------------------------------------------------
# Areas that fill may use
# ----------------------------------------------------------------------------

# Inside the seal ring, clear of its metal
seal = shapes(39, 0, deep=False).merged()
inside = seal.holes().sized(-um(6.0))
if inside.is_empty():
    raise RuntimeError("no seal ring in " + input + ", so no area to fill")

# Pads and bond pads keep their own metal, and the macros block Metal1 to
# Metal4. The ring's filler and corner cells have no Metal2, so metal fill
# goes between their wires too.
pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    if cell.name == "sealring":
        continue
    cells.insert(box)
    if cell.name.startswith(("sg13g2_IOPad", "bondpad")):
        pads.insert(box)
    elif cell.name.startswith("RM_IHPSG13"):
        macros.insert(box)
cells.merge()
pads.merge()
macros.merge()
passivation = shapes(9, 0, deep=False).merged()

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# No device layer may lie over a cell, so front-end fill stays outside every
# cell outline, 1.2 um clear of it
front = inside - cells.sized(um(1.21)) - passivation.sized(um(2.0))
# The poly strip is 1.8 um tall: the global GatPoly density sits near its
# 15% minimum once logic cells replace the core's filler cells, and the
# taller strip costs Activ less than a tenth of its density
tile = box_cell("FILL_ACTIV", [((1, 22), (0.0, 0.0, 3.4, 3.4)),
                               ((5, 22), (0.0, 4.5, 3.4, 6.3))])
report("Activ", lay(front, tile, 4.6, 7.4, 4.6, 7.4)[1])

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# Tiles follow the kit's filler rules for Metal1 to Metal5: 1.0 to 5.0 um
# on a side and 0.42 um apart. They keep 0.44 um from drawn metal and
# 0.71 um from metal over 10 um wide (0.42 and 0.6 in the rules), and 0.45
# um from each other, so that the 5 nm snap breaks none of these.
# Squares go first, then strips along the layer's routing direction, which
# fit between its wires, then strips across it and small squares. In the
# column stage's dense logic drawn Metal2 and Metal3 cover only 10 to 17%
# of an 800 um window, and fill must bring each window to 25%.
metals = [("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"),
          ("Metal5", 67, "x")]
space = 0.45
for name, layer, direction in metals:
    keep_out = pads + passivation.sized(um(3.0))
    if layer != 67:
        keep_out += macros
    drawn = shapes(layer, 0) + shapes(layer, 2)
    wide = drawn.sized(-um(5.0)).sized(um(5.0))
    free = inside - keep_out - drawn.sized(um(0.44)) - wide.sized(um(0.71))
    along = (5.0, 1.0) if direction == "x" else (1.0, 5.0)
    across = (along[1], along[0])
    tiles = [("L", (3.0, 3.0)), ("A", along), ("C", across), ("M", (1.0, 1.0))]
    filled = pya.Region()
    count = 0
    for size_name, (width, height) in tiles:
        cell = box_cell("FILL_%s_%s" % (name.upper(), size_name), [((layer, 22), (0.0, 0.0, width, height))])
        if not filled.is_empty():
            free = free - filled.sized(um(space))
        opening_x = um(width / 2 - 0.01)
        opening_y = um(height / 2 - 0.01)
        fitting = free.sized(-opening_x, -opening_y).sized(opening_x, opening_y)
        placed, placed_count = lay(fitting, cell, width, height, width + space, height + space, space)
        filled += placed
        count += placed_count
    report(name, count)

# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    cell = box_cell("FILL_%s" % name.upper(), [((layer, 22), (0.0, 0.0, 5.0, 5.0))])
    # 3.2 um from drawn metal, since the rule's 3 um is measured across the
    # seal ring's 45 degree corners too
    drawn = (shapes(layer, 0) + shapes(layer, 2)).sized(um(3.2))
    free = inside - pads - passivation.sized(um(5.0)) - drawn
    report(name, lay(free, cell, 8.0, 8.0, 8.0, 8.0)[1])

# Fill cells are flattened into the top cell and removed
for name in ["FILL_ACTIV"] + ["FILL_%s_%s" % (n.upper(), t) for n, _, _ in metals for t in "LACM"] + \
            ["FILL_TOPMETAL1", "FILL_TOPMETAL2"]:
    cell = layout.cell(name)
    if cell is not None:
        cell.prune_cell()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report("written", 0)
