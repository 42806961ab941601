import pya

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"{input} has {len(layout.top_cells())} top cells, and fill goes into the design's own")
top = layout.top_cell()


def um(value):
    return round(value / layout.dbu)


def drawn(number, purpose=0):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, purpose)))


# inside the seal ring
inside = drawn(39).merged().holes()
if inside.is_empty():
    raise RuntimeError(f"{input} has no seal ring, and fill is drawn only inside one")

# outlines of cells, macros and pads
# The seal ring is held off on its own. Fill cells and vias are left out, since they hold no front-end
# layer and a routed design places a via cell at every cut.
metal_and_cut = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
skipped = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    used = [info for info, layer in zip(layout.layer_infos(), layout.layer_indexes())
            if not cell.bbox_per_layer(layer).empty()]
    numbers = {info.layer for info in used}
    if 39 in numbers or all(info.datatype == 22 for info in used) or numbers <= metal_and_cut:
        skipped.add(index)

outlines = pya.Region()
for index in top.each_child_cell():
    if index in skipped:
        continue
    for parent in layout.cell(index).each_parent_inst():
        if parent.parent_cell_index() == top.cell_index():
            outlines.insert(parent.child_inst().bbox())
outlines.merge()

# keep-out
# The tiles' insets add to the 1.1 um around every outline, so the squares clear the cells by at least
# 1.5 um (AFil.i). The seal ring is held off by 4.9 um, as for drawn Activ (Seal.b).
front_end = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
keepout = outlines.sized(um(1.1)) + drawn(1, 22).sized(um(1.24)) + drawn(5, 22).sized(um(0.84))
for number, purpose in front_end:
    keepout += pya.Region(top.shapes(layout.layer(number, purpose))).sized(um(1.1))
region = inside.sized(-um(4.9)) - keepout

# activ and poly tiles
# Each tile holds an Activ:filler square under a GatPoly:filler square that is 0.2 um larger all round
# (GFil.j). Abutted tiles leave 1.24 um between Activ squares and 0.84 um between poly squares, and the
# fixed origin keeps every tile on the 5 nm grid.
tile = layout.create_cell(f"{top.name}_fill_activ")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(um(0.62), um(0.62), um(4.18), um(4.18)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(um(0.42), um(0.42), um(4.38), um(4.38)))
top.fill_region(region, tile.cell_index(), pya.Box(0, 0, um(4.8), um(4.8)), pya.Point(0, 0))

count = sum(parent.inst().size() for parent in tile.each_parent_inst())
if count == 0:
    raise RuntimeError(f"no fill tile fits inside the seal ring of {input}")
die = top.dbbox().area()
for info, layer in zip(layout.layer_infos(), layout.layer_indexes()):
    square = tile.dbbox_per_layer(layer)
    if not square.empty():
        print(f"{info}: {count} squares, {100 * count * square.area() / die:.2f}% of the die")

# Metal5 squares between the routes
# The kit's metal filler puts 1 um squares 2 um apart in the gaps between Metal5 routes over the banks
# and the spine, and one 800 um window there had 24.8% of Metal5 against the 25% minimum (M5Fil.h, run
# clean-5). Inside the pad ring those small squares are replaced by squares of 2 um on a 3 um pitch,
# then 1 um on a 2 um pitch where no larger one fits, each 0.6 um from Metal5 and the kit's large
# squares and 1.6 um from TRANS.
pads = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
core_side = inside.sized(-um(4.9)) - pads.merged().sized(um(2.0))

small = layout.cell("Met5_S_FILL_CELL")
instances = [instance for instance in top.each_inst() if small is not None and instance.cell_index == small.cell_index()]
inner = pya.Region([instance.bbox() for instance in instances]).inside(core_side)
corners = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in inner.each()}
removed = 0
for instance in instances:
    if (instance.bbox().left, instance.bbox().bottom) in corners:
        instance.delete()
        removed += 1
print(f"67/22: {removed} of the kit's small squares removed inside the pad ring")

blocked = (drawn(67) + drawn(67, 2) + drawn(67, 22)).sized(um(0.1)) + drawn(26).sized(um(1.1)) + \
    drawn(67, 23) + drawn(67, 24) + drawn(160)
metal5_region = core_side - blocked
for size, pitch in ((2.0, 3.0), (1.0, 2.0)):
    tile = layout.create_cell(f"{top.name}_fill_metal5_{int(size)}")
    inset = (pitch - size) / 2
    tile.shapes(layout.layer(67, 22)).insert(pya.Box(um(inset), um(inset), um(inset + size), um(inset + size)))
    top.fill_region(metal5_region, tile.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), pya.Point(0, 0))
    count = sum(parent.inst().size() for parent in tile.each_parent_inst())
    if count == 0:
        raise RuntimeError(f"no {size} um Metal5 square fits inside the seal ring of {input}")
    print(f"67/22: {count} squares of {size} um, {100 * count * size * size / die:.2f}% of the die")

    # squares just placed, as drawn in the top cell
    placed = top.begin_shapes_rec(layout.layer(67, 22))
    placed.unselect_all_cells()
    placed.select_cells([tile.cell_index()])
    metal5_region -= pya.Region(placed).sized(um(0.1))

layout.write(output)
