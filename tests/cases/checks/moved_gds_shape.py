# Deliberate bad input: a hand-off GDS whose first box or polygon in the top structure is 10 nm north of where the layout has it
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = None
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each():
        if shape.is_box() or shape.is_polygon():
            moved = f"{shape} on {layout.get_info(layer)}"
            shape.transform(db.Trans(0, 10))
            break
    if moved:
        break
if moved is None:
    sys.exit(f"moved_gds_shape: no box or polygon in {top.name} of {source}")
options = db.SaveLayoutOptions()
options.gds2_libname = layout.meta_info_value("libname")
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"moved_gds_shape: {moved} in {top.name} moved 10 nm north")
