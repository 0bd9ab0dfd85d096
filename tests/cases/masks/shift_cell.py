# Deliberate bad input: a GDS whose lowest-left sg13g2_inv_* placement in the top structure is 2.4 um (five sites) east of where the layout has it
import sys

import klayout.db as db

SHIFT_UM = 2.4

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
inverters = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_inv_")]
if not inverters:
    sys.exit(f"shift_cell: no sg13g2_inv_* placement in {top.name} of {source}")
instance = min(inverters, key=lambda item: (item.bbox().bottom, item.bbox().left))
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SHIFT_UM, 0))

options = db.SaveLayoutOptions()
options.gds2_libname = layout.meta_info_value("libname")
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"shift_cell: {instance.cell.name} at ({before.x:.3f}, {before.y:.3f}) in {top.name} moved {SHIFT_UM} um east "
      f"to ({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f})")
