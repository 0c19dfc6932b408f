# ============================================================================
# image.py  placement picture of a stage from its DEF
# ============================================================================

import os
import re

import pya

environment = os.environ

# Cell classes and their colours
CLASSES = [
    ("flops",       re.compile(r"__s?df|__sdl"),      0x3060e0),
    ("buffers",     re.compile(r"__(clk)?buf|__dly"), 0xe08020),
    ("taps",        re.compile(r"__tap"),             0x808080),
    ("logic",       re.compile(r"."),                 0x40b040),
]

sizes = {}
macro = None
with open(environment["CELL_LEF"]) as handle:
    for line in handle:
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(fields[1]), float(fields[3]))

# Die, straps and cells from the DEF
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
die_layer = layout.layer(pya.LayerInfo(100, 0, "die"))
strap_layer = layout.layer(pya.LayerInfo(101, 0, "met4 straps"))
class_layers = [layout.layer(pya.LayerInfo(110 + index, 0, name))
                for index, (name, _, _) in enumerate(CLASSES)]

scale = 1000
section = None
with open(environment["IMAGE_DEF"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(pya.Box(*numbers[:4]) * (1000 / scale))
        elif re.match(r"(COMPONENTS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.search(r"-\s+\S+\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                x = int(match.group(2)) * 1000 // scale
                y = int(match.group(3)) * 1000 // scale
                index = next(number for number, (_, pattern, _) in enumerate(CLASSES)
                             if pattern.search(match.group(1)))
                top.shapes(class_layers[index]).insert(
                    pya.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
        elif section == "SPECIALNETS" and " met4 " in line:
            numbers = [int(value) for value in re.findall(r"-?\d+", line.split("met4", 1)[1])]
            width, x0, y0, x1, y1 = numbers[0], numbers[1], numbers[2], numbers[3], numbers[4]
            half = width * 1000 // scale // 2
            x0, y0, x1, y1 = (value * 1000 // scale for value in (x0, y0, x1, y1))
            top.shapes(strap_layer).insert(pya.Box(min(x0, x1) - half, y0, max(x0, x1) + half, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def add_layer(layer_index, colour, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

for index, (_, _, colour) in enumerate(CLASSES):
    add_layer(class_layers[index], colour, 0)
add_layer(strap_layer, 0xc02020, 1)
add_layer(die_layer, 0x000000, 1)

box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.02, box.width() * 0.02))
width = int(environment["IMAGE_WIDTH"])
height = int(width * box.height() / box.width())
view.save_image(environment["IMAGE_OUT"], width, height)
