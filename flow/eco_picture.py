# Picture of the part of a changed top that a metal-only change rewired, the changed metal drawn
# over the layout (klayout -zz -r)
#
# Variables (-rd): before and after (the released and the changed GDS), map (the used-spare map),
# spares (the released spare list, for the used cells' places), png.

import re

import pya

METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]
VIAS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0)]

used = set()
with open(globals()["map"]) as file:
    for line in file:
        if line.strip() and not line.startswith("#"):
            used.add(line.split("\t")[0])

# The window: the used cells' places, widened to take in the registers that they serve
places = []
with open(spares) as file:
    for line in file:
        if line.strip() and not line.startswith("#"):
            instance, cell, x, y, orientation = line.rstrip("\n").split("\t")
            if instance in used:
                places.append((float(x), float(y)))
if not places:
    raise RuntimeError(f"no used spare of {globals()['map']} in {spares}")
window = pya.DBox(min(x for x, _ in places), min(y for _, y in places),
                  max(x for x, _ in places), max(y for _, y in places)).enlarged(60.0, 60.0)


def flat(layout, layer_datatype, box):
    """Shapes of one layer of the whole hierarchy inside the window"""
    index = layout.find_layer(pya.LayerInfo(*layer_datatype))
    if index is None:
        return pya.Region()
    cell = layout.top_cell()
    region = pya.Region(cell.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
    return region & pya.Region(box.to_itype(layout.dbu))


released = pya.Layout()
released.read(before)
view = pya.LayoutView()
view.load_layout(after, False)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The metal and vias that differ from the released layout, on a layer of their own
changed = layout.layer(pya.LayerInfo(1001, 0, "changed metal"))
for layer_datatype in METALS + VIAS:
    difference = flat(layout, layer_datatype, window) ^ flat(released, layer_datatype, window)
    top.shapes(changed).insert(difference)

# Used groups framed
frames = layout.layer(pya.LayerInfo(1000, 0, "used spares"))
for x, y in places:
    top.shapes(frames).insert(pya.DBox(x, y, x + 2.0, y + 3.78))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    if source == (1001, 0):
        properties.fill_color = properties.frame_color = 0xd01010
        properties.dither_pattern = 0
        properties.width = 1
    elif source == (1000, 0):
        properties.fill_color = properties.frame_color = 0x1060d0
        properties.dither_pattern = 0
    elif source in METALS[1:]:
        properties.fill_color = properties.frame_color = 0xb0b0b0
        properties.dither_pattern = 1
    else:
        properties.visible = source in [(1, 0), (8, 0)]
        properties.fill_color = properties.frame_color = 0xe0e0e0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(window)
view.save_image(png, 1200, int(1200 * window.height() / window.width()))
print(f"eco_picture: {len(places)} used spares, window {window}, written {png}")
