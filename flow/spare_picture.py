# Picture of a routed level from its GDS, with each spare group framed (klayout -zz -r)
#
# Variables (-rd): gds, lef (the standard-cell LEF, for cell sizes), spares (the spare list), png.

import re

import pya

sizes = {}
with open(lef) as file:
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S):
        sizes[name] = (float(width), float(height))

# Group outlines from the list: instance, cell, x, y (lower left, um) and orientation
groups = {}
with open(spares) as file:
    for line in file:
        if line.startswith("#") or not line.strip():
            continue
        instance, cell, x, y, orientation = line.rstrip("\n").split("\t")
        group = re.match(r"(spare_\d+)_", instance).group(1)
        width, height = sizes[cell]
        box = pya.DBox(float(x), float(y), float(x) + width, float(y) + height)
        groups[group] = groups[group] + box if group in groups else box
if not groups:
    raise RuntimeError(f"no spare group in {spares}")

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Frames a little larger than the groups, which are too small to see at this scale
marker = layout.layer(pya.LayerInfo(1000, 0, "spare groups"))
margin = 12.0
for box in groups.values():
    top.shapes(marker).insert(box.enlarged(margin, margin))

# Signal metals dimmed, the frames on top
view.clear_layers()
for number, color in ((10, 0x4060c0), (30, 0x40a060), (50, 0xa08040), (67, 0x806080), (126, 0x606060)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0xff2020
properties.frame_color = 0xffff00
properties.width = 3
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.zoom_fit()

bbox = top.dbbox()
width = 2400
height = int(width * bbox.height() / bbox.width())
view.save_image(png, width, height)
print(f"spare_picture: {len(groups)} groups framed in {png}")
