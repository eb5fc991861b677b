import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode.cell_index():
        instance.delete()
        removed += 1
layout.write(output)
print(f"Removed {removed} antenna diodes from {top.name}")
