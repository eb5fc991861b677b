import pathlib
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22  # metal fill in the kit's layer map


def record(*fields):
    print("@\t" + "\t".join(str(field) for field in fields), flush=True)


def main(out, level):
    gds = out / level / f"{level}.gds"
    lef = (out / level / f"{level}.lef").read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    if not size:
        raise ValueError(f"{level}.lef has no SIZE")

    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"{gds.name} has the top cells {tops}, not {level}")
    top = layout.top_cell()
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.right - width) > 0.01 or abs(box.top - height) > 0.01:
        raise ValueError(f"{gds.name} spans {box}, the abstract 0 0 {width} {height}")

    # Macros, fill cells and metal fill by instance count
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    macros = sorted(name for name in counts if name.startswith("RM_IHPSG13_") or name == "tone_partition")
    for name in macros:
        if layout.cell(name).bbox().empty():
            raise ValueError(f"{gds.name}: {name} has no shapes")
    fill_cells = sum(count for name, count in counts.items() if name.startswith("sg13g2_fill_"))
    if not fill_cells:
        raise ValueError(f"{gds.name} has no filler cells")
    metal_fill = 0
    for layer in layout.layer_indexes():
        if layout.get_info(layer).datatype == FILL_DATATYPE:
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                metal_fill += 1
                shapes.next()
    listed = ", ".join(f"{counts[name]} {name}" for name in macros)
    record("gds", f"{width:.2f} x {height:.2f} um as the abstract, {listed}, "
                  f"{fill_cells} filler cells, {metal_fill} metal fill shapes")


if __name__ == "__main__":
    try:
        main(pathlib.Path(sys.argv[1]), sys.argv[2])
    except Exception as error:
        record("error", error)
        sys.exit(1)
    record("end")
