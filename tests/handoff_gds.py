import pya

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
print(f"gds: {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
if len(tops) != 1 or tops[0].name != design:
    print(f"FAIL the layout's one top cell must be {design}")
    raise SystemExit(1)
top = tops[0]
box = top.dbbox()
print(f"gds: {design} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
      f"{box.width():.3f} x {box.height():.3f} um")
if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
    print(f"FAIL the layout is not the die, {width} x {height} um")


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index))


# seal ring, and the fill of Metal1 and of Activ
for name, number, datatype in (("seal ring", 39, 0), ("Metal1 fill", 8, 22), ("Activ fill", 1, 22)):
    count = shapes(number, datatype)
    print(f"gds: {count} shapes of {name} ({number}/{datatype})")
    if count == 0:
        print(f"FAIL no {name} in the layout")
