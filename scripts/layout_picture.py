# Layout picture

import pya

# read the DEF with its LEFs ('def' is a Python keyword, so its -rd value is read from globals)
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.add_missing_layers()

# cell outlines below the top cell, pins on met2 and met3, the rest hidden
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    if "OUTLINE" in props.source:
        props.fill_color = 0x6baed6
        props.frame_color = 0x6baed6
        props.dither_pattern = 0
        props.lower_hier_level = 1
        props.upper_hier_level = 8
    elif props.source.startswith(("met2.PIN", "met3.PIN")):
        props.fill_color = 0xc51b8a
        props.frame_color = 0xc51b8a
    else:
        props.visible = False
    view.set_layer_properties(node, props)
    node.next()

# die outline, a frame from the top cell alone
die = pya.LayerPropertiesNode()
die.source = "14/0 #0..1"
die.frame_color = 0x000000
die.dither_pattern = 1
die.width = 2
view.insert_layer(view.end_layers(), die)

# draw and save
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
# The optional -rd width sets the picture's width in pixels; the height follows the die's aspect.
pixels = int(globals().get("width", "2400"))
view.save_image(png, pixels, pixels * 17 // 20)
print(f"layout_picture: wrote {png}")
