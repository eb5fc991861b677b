import pya

# LAYOUT
platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef",
                                   platform + "/lef/sg13g2_stdcell.lef"] + lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "NET"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")

# LAYERS
# Cells, macro outlines and the lower metals show the placement. The top
# metals and pin shapes would hide it.
hidden = ("TopMetal", "Via", "PIN", "LABEL", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(word in properties.source for word in hidden) or any(
            word in properties.name for word in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

# MARKS AND WIRES
layout = view.cellview(0).layout()
top = view.cellview(0).cell
mark_layer = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
if nets:
    wanted = set(open(nets).read().split())
    wanted |= {name.replace("\\", "") for name in wanted}
    wire_layer = layout.layer(pya.LayerInfo(1001, 0, "WIRE"))
    widen = int(2.0 / layout.dbu)
    for index in layout.layer_indexes():
        if index in (mark_layer, wire_layer):
            continue
        for shape in top.shapes(index).each():
            if shape.property("NET") in wanted:
                top.shapes(wire_layer).insert(shape.bbox().enlarged(widen, widen))
    if top.shapes(wire_layer).is_empty():
        raise RuntimeError("none of the nets in " + nets + " has a wire in the picture")
    properties = pya.LayerPropertiesNode()
    properties.source = "1001/0@1"
    properties.fill_color = 0xffd000
    properties.frame_color = 0xffd000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

half = int(6.0 / layout.dbu)
for line in open(marks):
    x, y = (float(value) / layout.dbu for value in line.split())
    top.shapes(mark_layer).insert(pya.Box(int(x) - half, int(y) - half, int(x) + half, int(y) + half))
if not top.shapes(mark_layer).is_empty():
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, int(width), int(height))
