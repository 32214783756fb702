# ============================================================================
# picture.py  PNG of a placed level from its boxes
# ============================================================================

import pya

# Drawing order and colour of each kind of box
styles = [
    ("die",       "#f4f4f4", 0),
    ("cell",      "#7f9fbf", 0),
    ("macro",     "#b03030", 0),
    ("keepout",   "#f0c020", 0),
    ("TopMetal1", "#3060c0", 1),
    ("TopMetal2", "#30a030", 1),
    ("pin",       "#000000", 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, (kind, colour, dither) in enumerate(styles)}

with open(boxes) as source_file:
    for line in source_file:
        kind, x_low, y_low, x_high, y_high = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(float(x_low), float(y_low), float(x_high), float(y_high)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (kind, colour, dither) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.transparent = kind in ("TopMetal1", "TopMetal2")
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
