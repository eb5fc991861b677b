import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
topmetal2 = layout.layer(134, 0)
unit = layout.dbu

# A 2 um line over 60 um, 3 um above the first TopMetal2 strap wider than
# 5 um with 12 um free above it: clear of TM2.b (2 um), inside TM2.bR (5 um).
straps = [shape.bbox() for shape in top.shapes(topmetal2).each()
          if shape.bbox().height() > 5.0 / unit and shape.bbox().width() > 100.0 / unit]
if not straps:
    raise SystemExit(f"No TopMetal2 strap in {top.name}")
straps.sort(key=lambda box: (box.bottom, box.left))
strap = next(box for box, above in zip(straps, straps[1:]) if above.bottom - box.top > 12.0 / unit)
left = strap.left + round(200.0 / unit)
bottom = strap.top + round(3.0 / unit)
line = db.Box(left, bottom, left + round(60.0 / unit), bottom + round(2.0 / unit))
top.shapes(topmetal2).insert(line)
layout.write(output)
print(f"Added TopMetal2 line {line.to_dtype(unit)} beside strap {strap.to_dtype(unit)} in {top.name}")
print(f"Marker expected at ({left * unit:.2f}, {strap.top * unit:.2f})")
