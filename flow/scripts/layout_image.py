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

view.zoom_fit()
view.save_image(image, int(width), int(height))
