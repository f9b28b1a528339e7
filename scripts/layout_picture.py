# Layout picture

import json

import pya

COLOURS = {
    "forward": 0xff7f00,
    "region0": 0x1f78b4,
    "banks": 0x7fc8f8,
    "region1": 0x33a02c,
    "region2": 0x54278f,
    "region3": 0x756bb1,
    "region4": 0x9e9ac8,
    "region5": 0xc6b8e6,
    "region6": 0xa6611a,
    "region7": 0xb8e186,
    "region8": 0xf0c020,
    "ahb": 0x17becf,
    "framer": 0xe377c2,
}
NEUTRAL = 0xc8c8c8
TRUNK = 0xe0001b
INK = 0x202020

with open(units) as stream:
    data = json.load(stream)
pixels = int(globals().get("width", "2400"))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def box(corners):
    return pya.DBox(*corners)


def text(string, x, y, height, centred=False):
    shapes = pya.TextGenerator.default_generator().text(string, layout.dbu, height)
    if centred:
        bounds = shapes.bbox()
        return shapes.moved(int(x / layout.dbu) - bounds.center().x, int(y / layout.dbu) - bounds.center().y)
    return shapes.moved(int(x / layout.dbu), int(y / layout.dbu))


# add layers in drawing order, the last on top
def add_layer(name, colour, frame=None, width=1, filled=True):
    number = len(layout.layer_indexes()) + 1
    index = layout.layer(pya.LayerInfo(number, 0, name))
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = 0 if filled else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return index


# size the marks in pixels of the picture
die = pya.DPolygon([pya.DPoint(x, y) for x, y in data["die"]])
bounds = die.bbox()
margin = 0.02 * bounds.width()
micron_per_pixel = (bounds.width() + 2 * margin) / pixels

# draw the neutral cells
neutral = add_layer("other cells", NEUTRAL)
for corners in data["neutral"]:
    top.shapes(neutral).insert(box(corners))

# draw the units
for group in data["groups"]:
    index = add_layer(group["label"], COLOURS[group["key"]])
    for corners in group["boxes"]:
        top.shapes(index).insert(box(corners))

# draw the core_clk trunk with a line width of two pixels
trunk = add_layer("core_clk trunk", TRUNK)
line = 2 * micron_per_pixel
for corners in data["trunk"]["wires"]:
    segment = box(corners)
    top.shapes(trunk).insert(segment.enlarged(max(0, (line - segment.width()) / 2),
                                              max(0, (line - segment.height()) / 2)))
for x0, y0, x1, y1 in data["trunk"]["lines"]:
    top.shapes(trunk).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], line))
for corners in data["trunk"]["cells"]:
    top.shapes(trunk).insert(box(corners).enlarged(line / 2, line / 2))

# outline and name the SRAMs
sram_layer = add_layer("SRAM", INK, width=2, filled=False)
label_layer = add_layer("SRAM name", INK)
label_height = 16 * micron_per_pixel
for sram in data["srams"]:
    outline = box(sram["box"])
    top.shapes(sram_layer).insert(outline)
    top.shapes(label_layer).insert(text(sram["name"], outline.center().x, outline.center().y, label_height, True))

# outline the die
die_layer = add_layer("die", INK, width=2, filled=False)
top.shapes(die_layer).insert(die)

# Put the legend into the notch, which belongs to the PHY and holds no cells.
legend = [(group["label"], COLOURS[group["key"]]) for group in data["groups"] if group["boxes"]]
legend += [("core_clk trunk", TRUNK), ("other cells", NEUTRAL)]
inner = [point for point in die.each_point_hull() if bounds.left < point.x < bounds.right
         and bounds.bottom < point.y < bounds.top]
corner = inner[0] if inner else pya.DPoint(bounds.right, bounds.top)
row = 19 * micron_per_pixel
swatch = 12 * micron_per_pixel
x = corner.x + 14 * micron_per_pixel
y = bounds.top - 12 * micron_per_pixel
swatch_layers = {}
legend_text = add_layer("legend", INK)
for label, colour in legend:
    if colour not in swatch_layers:
        swatch_layers[colour] = add_layer(f"legend {colour:06x}", colour)
    y -= row
    top.shapes(swatch_layers[colour]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    top.shapes(legend_text).insert(text(label, x + swatch + 6 * micron_per_pixel, y + 1 * micron_per_pixel,
                                        11 * micron_per_pixel))

# save the picture
view.max_hier()
view.zoom_box(bounds.enlarged(margin, margin))
height = round(pixels * (bounds.height() + 2 * margin) / (bounds.width() + 2 * margin))
view.save_image_with_options(png, pixels, height, 0, 2, 0, pya.DBox(), False)
print(f"layout_picture: wrote {png} ({pixels} x {height} px)")
