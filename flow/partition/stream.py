# GDS of a routed level: its DEF with the kit's cell and SRAM layouts merged in (klayout -zz -r)
#
# Variables (-rd): tech (the kit's .lyt), lefs and layouts (space-separated paths), source_def, gds.

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The .lyt names its map file and LEFs relative to the DEF, so every path is given whole here
lefdef.map_file = os.path.join(os.path.dirname(tech), os.path.basename(lefdef.map_file))
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

# Cells and SRAMs come from the kit's layouts, never from their LEF outlines
sources = []
for path in layouts.split():
    source = pya.Layout()
    source.read(path)
    sources.append(source)
lefdef.macro_layouts = sources
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(source_def, options)
top = layout.top_cell()

drawn = set()
for source in sources:
    drawn.update(cell.name for cell in source.each_cell())
missing = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_") and cell.name not in drawn:
        missing.add(cell.name)
if missing:
    sys.exit("stream: no layout for " + ", ".join(sorted(missing)))

layout.write(gds)
print(f"stream: {top.name} with {len(list(top.each_child_cell()))} cells written to {gds}")
