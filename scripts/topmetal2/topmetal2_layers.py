import klayout.db as db

# The TopMetal2 table reads TopMetal2 (134/0) and the inductor marker (27/0)
# alone, so a flat copy of those two layers is checked in place of the whole
# layout, whose other layers the deck would derive first.
layout = db.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    raise SystemExit(f"No cell {topcell} in {input}")

reduced = db.Layout()
reduced.dbu = layout.dbu
cell = reduced.create_cell(topcell)
for number, datatype in ((134, 0), (27, 0)):
    shapes = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    cell.shapes(reduced.layer(number, datatype)).insert(shapes)
    print(f"Layer {number}/{datatype}: {shapes.count()} polygons")
reduced.write(output)
