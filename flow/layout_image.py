import pya

# Variables come from klayout -rd: layout (a DEF), tech (the flow's .lyt) and
# image (the PNG to write).
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(layout, options, technology.name, True)
view.set_config("text-visible", "false")
view.clear_layers()

# Signal layers only. The supply mesh on M8 and M9 would cover all else.
colours = [
    ("19/0", 0x404040), ("20/0", 0x3060ff), ("30/0", 0xff4040), ("40/0", 0x40c040),
    ("50/0", 0xe0c000), ("60/0", 0xc040c0), ("70/0", 0x40d0d0), ("235/0", 0xffffff),
]
for source, colour in colours:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 480)
