import pya

# LAYOUT
platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef",
                                   platform + "/lef/sg13g2_stdcell.lef"] + lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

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

# MARKS
layout = view.cellview(0).layout()
top = view.cellview(0).cell
mark_layer = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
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
