# Deliberate bad input for the strict antenna deck: an inverter whose input carries a 20 x 20 um
# Metal2 plate, with a diode cell that joins that net only through Metal3. The kit's deck counts
# the diode and passes it; the strict copy must report the plate at Metal2.
import re
import sys
from pathlib import Path

import klayout.db as db

kit, target = sys.argv[1:3]
cells = Path(kit) / "sg13g2_stdcell"
lef = (cells / "lef/sg13g2_stdcell.lef").read_text()


def pin_box(macro, pin):
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}$", lef, re.M | re.S).group(1)
    port = re.search(rf"^  PIN {pin}\n.*?LAYER Metal1 ;\n\s*RECT ([\d. ]+) ;", body, re.M | re.S).group(1)
    return db.DBox(*map(float, port.split()))


layout = db.Layout()
layout.read(str(cells / "gds/sg13g2_stdcell.gds"))
top = layout.create_cell("late_diode_antenna")
layer = {name: layout.layer(number, 0) for name, number in
         (("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30))}

# Inverter at the origin, diode cell 30 um east of it
diode_x = 30.0
top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_2").cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(diode_x, 0)))


def box(name, x0, y0, x1, y1):
    top.shapes(layer[name]).insert(db.DBox(x0, y0, x1, y1))


def cut(name, x, y):
    box(name, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# Gate input up to the plate on Metal2
gate = pin_box("sg13g2_inv_2", "A").center()
cut("Via1", gate.x, gate.y)
box("Metal2", gate.x - 0.15, gate.y - 0.15, gate.x + 0.15, 10.0)
box("Metal2", -5.0, 10.0, 15.0, 30.0)

# Diode up to Metal2 alone, then over to the plate on Metal3
diode = pin_box("sg13g2_antennanp", "A").center()
diode = db.DPoint(diode.x + diode_x, diode.y)
cut("Via1", diode.x, diode.y)
box("Metal2", diode.x - 0.3, diode.y - 0.3, diode.x + 0.3, diode.y + 0.3)
cut("Via2", diode.x, diode.y)
box("Metal3", 10.0, diode.y - 0.3, diode.x + 0.3, diode.y + 0.3)
box("Metal3", 10.0, diode.y - 0.3, 10.6, 20.0)
cut("Via2", 10.3, 19.7)

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"late_diode_antenna: {target}, plate of 400 um2 on the input of sg13g2_inv_2, diode joined on Metal3")
