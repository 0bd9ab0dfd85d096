# Deliberate bad input: a hand-off GDS whose first via structure in name order keeps its build name, without the product's suffix
import sys

import klayout.db as db

source, target, suffix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
vias = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.name.endswith(suffix))
if not vias:
    sys.exit(f"unrenamed_structure: no via structure ending in {suffix} in {source}")
layout.rename_cell(layout.cell(vias[0]).cell_index(), vias[0][:-len(suffix)])
options = db.SaveLayoutOptions()
options.gds2_libname = layout.meta_info_value("libname")
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"unrenamed_structure: {vias[0]} written as {vias[0][:-len(suffix)]}")
