# Metal-only change for the mask check: a GDS without the largest Metal2 (10/0) shape of the top structure, as if the router had taken that wire away
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal2 = layout.find_layer(10, 0)
shapes = [shape for shape in top.shapes(metal2).each() if shape.is_box() or shape.is_path() or shape.is_polygon()] \
    if metal2 is not None else []
if not shapes:
    sys.exit(f"removed_metal: no Metal2 shape in {top.name} of {source}")
shape = max(shapes, key=lambda item: (item.polygon.area(), str(item)))
removed = f"{shape} ({shape.polygon.area() * layout.dbu ** 2:.3f} um2)"
top.shapes(metal2).erase(shape)

options = db.SaveLayoutOptions()
options.gds2_libname = layout.meta_info_value("libname")
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"removed_metal: {removed} taken from Metal2 of {top.name}")
