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
def lay(region, cell, pitch_x, pitch_y):
    if region.is_empty():
        return 0
    holder = layout.create_cell(cell.name + "_TILES")
    pitch = pya.Box(0, 0, um(pitch_x), um(pitch_y))
    holder.fill_region(region, cell.cell_index(), pitch, None, None, pya.Vector(), None)

    # The fitted origins are free, so each tile moves onto the 5 nm
    # manufacturing grid; the margins below leave room for that step
    grid = um(0.005)
    for instance in holder.each_inst():
        disp = instance.trans.disp
        snapped = pya.Vector(int(round(disp.x / grid)) * grid, int(round(disp.y / grid)) * grid)
        if snapped != disp:
            instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)

    count = 0
    for index in layout.layer_indexes():
        flat = pya.Region(holder.begin_shapes_rec(index))
        if not flat.is_empty():
            top.shapes(index).insert(flat)
            count += flat.count()
    holder.prune_cell()
    return count


def report(name, count):
    print("fill %-10s %9d shapes  %5.0f s" % (name, count, time.time() - started), flush=True)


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
report("Activ", lay(front, tile, 4.6, 7.4))

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# Large squares first, then smaller ones in what is left between the wires.
# Metal over 10 um wide, as in the ring's filler cells, keeps 0.71 um, over
# the 0.6 um that the rules ask of it, and other metal keeps 0.44 um, over
# the 0.42 um of filler to drawn metal. The arrays are packed close, down
# to 0.3 um squares, because in the dense logic of the column stage drawn
# Metal2 and Metal3 cover only 10 to 17% of an 800 um window and fill must
# bring each window to 25%.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
squares = [("L", 3.0, 3.5, 0.46), ("M", 1.0, 1.35, 0.46), ("S", 0.5, 0.81, 0.31), ("T", 0.4, 0.66, 0.26),
           ("U", 0.3, 0.53, 0.23)]
for name, layer in metals:
    keep_out = pads + passivation.sized(um(3.0))
    if layer != 67:
        keep_out += macros
    drawn = shapes(layer, 0) + shapes(layer, 2)
    wide = drawn.sized(-um(5.0)).sized(um(5.0))
    free = inside - keep_out - drawn.sized(um(0.44)) - wide.sized(um(0.71))
    count = 0
    for size_name, side, pitch, margin in squares:
        cell = box_cell("FILL_%s_%s" % (name.upper(), size_name), [((layer, 22), (0.0, 0.0, side, side))])
        if count:
            free = free - shapes(layer, 22, deep=False).sized(um(margin))
        opening = um(side / 2 - 0.01)
        count += lay(free.sized(-opening).sized(opening), cell, pitch, pitch)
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
    report(name, lay(free, cell, 8.0, 8.0))

# Fill cells are flattened into the top cell and removed
for name in ["FILL_ACTIV"] + ["FILL_%s_%s" % (n.upper(), s[0]) for n, _ in metals for s in squares] + \
            ["FILL_TOPMETAL1", "FILL_TOPMETAL2"]:
    cell = layout.cell(name)
    if cell is not None:
        cell.prune_cell()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report("written", 0)
