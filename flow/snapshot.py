import math
import pya

source = pya.Layout()
source.read(input)
chip = source.top_cell()
dbu = source.dbu
die = chip.dbbox()

# image frame with square pixels
width = 800
frame = die.enlarged(pya.DVector(20, 20))
pixel = frame.width() / width
height = math.ceil(frame.height() / pixel)
frame = pya.DBox(frame.left, frame.bottom, frame.right, frame.bottom + height * pixel)

picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell(chip.name)
shades = ["#e5f5e0", "#c7e9c0", "#a1d99b", "#74c476", "#41ab5d"]
names = ["die", "ring", "pad"] + ["logic%d" % level for level in range(len(shades))]
names += ["bank", "branch", "tap", "trunk", "trunk_cell"]
layers = {name: picture.layer(1000 + number, 0) for number, name in enumerate(names)}


def marker(box, size):
    centre = box.center()
    half = round(size / dbu / 2)
    return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


top.shapes(layers["die"]).insert(chip.bbox())

# Cells are taken from the top level by master and by instance name, which the DEF reader keeps as
# GDS property 1, as it does the net names on wires. The logic is summed into tiles of three pixels,
# since cells of a few microns drawn one by one fill every pixel they touch.
tile = 3 * pixel
columns = math.ceil(frame.width() / tile)
rows = math.ceil(frame.height() / tile)
area = [[0.0] * columns for row in range(rows)]
for inst in chip.each_inst():
    master = inst.cell.name
    name = str(inst.property(1) or "")
    box = inst.bbox()
    if master.startswith("RM_IHPSG13"):
        top.shapes(layers["bank"]).insert(box)
    elif master.startswith(("sg13g2_IOPad", "bondpad")):
        top.shapes(layers["pad"]).insert(box)
    elif master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
        top.shapes(layers["ring"]).insert(box)
    elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        if name.startswith("clock_trunk_"):
            top.shapes(layers["trunk_cell"]).insert(marker(box, 30))
        elif name.startswith("clock_tap_g") and "_delay" not in name:
            top.shapes(layers["tap"]).insert(marker(box, 16))
        x0 = box.left * dbu - frame.left
        x1 = box.right * dbu - frame.left
        y0 = box.bottom * dbu - frame.bottom
        y1 = box.top * dbu - frame.bottom
        for row in range(int(y0 / tile), min(rows, int(y1 / tile) + 1)):
            dy = min(y1, (row + 1) * tile) - max(y0, row * tile)
            for column in range(int(x0 / tile), min(columns, int(x1 / tile) + 1)):
                dx = min(x1, (column + 1) * tile) - max(x0, column * tile)
                if dx > 0 and dy > 0:
                    area[row][column] += dx * dy

# density shades
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (tile * tile)
        if density > 0.02:
            level = min(len(shades) - 1, int(density * len(shades)))
            x = frame.left + column * tile
            y = frame.bottom + row * tile
            top.shapes(layers["logic%d" % level]).insert(pya.DBox(x, y, x + tile, y + tile).to_itype(dbu))

# clock wires by net name, widened to stay visible at this scale
wires = {"trunk": pya.Region(), "branch": pya.Region()}
for number in (10, 30, 50, 67):
    index = source.find_layer(number, 0)
    if index is None:
        continue
    for shape in chip.shapes(index).each():
        net = str(shape.property(1) or "")
        if net == "clk_p2c" or net.startswith("clock_trunk_"):
            wires["trunk"].insert(shape.polygon)
        elif net.startswith(("bank_clock_", "capture_clock_")):
            wires["branch"].insert(shape.polygon)

# A GDS streamed without names has no trunk to draw, and the picture would pass for a chip without one.
if wires["trunk"].is_empty() or top.shapes(layers["bank"]).is_empty():
    raise RuntimeError("no clock trunk or bank in %s: instance and net names are needed" % input)
for name, size in (("trunk", 5.0), ("branch", 2.5)):
    top.shapes(layers[name]).insert(wires[name].merged().sized(round(size / dbu)))

# drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
no_frame = view.add_line_style("none", 0, 32)

# layer styles, bottom to top
styles = [("die", "#ffffff", "#808080", 1), ("ring", "#dddddd", "#dddddd", 1), ("pad", "#a6a6a6", "#6e6e6e", 1)]
styles += [("logic%d" % level, shade, None, 0) for level, shade in enumerate(shades)]
styles += [
    ("bank", "#c6dbef", "#08306b", 2),
    ("branch", "#ff8c00", "#ff8c00", 1),
    ("tap", "#c51b7d", "#4d0026", 1),
    ("trunk", "#e31a1c", "#e31a1c", 1),
    ("trunk_cell", "#e31a1c", "#4d0000", 1),
]
for name, fill, outline, line in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = 0
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0
    if outline is None:
        props.frame_color = props.fill_color
        props.line_style = no_frame
    else:
        props.frame_color = int(outline[1:], 16)
        props.width = line
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.save_image_with_options(output, width, height, 0, 1, 0, frame, False)
