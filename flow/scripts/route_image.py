# ============================================================================
# route_image.py  picture of a routed design from its GDS
# ============================================================================

import os

import pya

environment = os.environ

# Layers and colours
LAYERS = [
    ((68, 20), "met1", 0x3060e0),
    ((69, 20), "met2", 0xe02020),
    ((70, 20), "met3", 0x20a040),
    ((71, 20), "met4", 0xe0a000),
]

layout = pya.Layout()
layout.read(environment["IMAGE_GDS"])
top = layout.top_cell()

view = pya.LayoutView()
index = view.load_layout(environment["IMAGE_GDS"], False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

for (layer, datatype), _, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

outline = pya.LayerPropertiesNode()
outline.source = "235/4@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.02, box.width() * 0.02))
width = int(environment["IMAGE_WIDTH"])
height = int(width * box.height() / box.width())
view.save_image(environment["IMAGE_OUT"], width, height)
