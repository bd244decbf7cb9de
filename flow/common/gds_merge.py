# GDS of a routed layout from its DEF and the kit's cell layouts

import sys

import pya

# Settings come from klayout -rd: def_file, gds_out, tech_file, lef_files, cell_gds, top_name
lef_list = lef_files.split()
gds_list = cell_gds.split()
print(f"gds: {def_file} with {len(lef_list)} LEF and {len(gds_list)} cell GDS files")

# Load the cell layouts, so that every instance takes its cell's own drawing
cell_layouts = []
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)

# Read the DEF through the technology's layer map, with the LEF files named here
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_list
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: FAIL the DEF holds no cell {top_name}")
    sys.exit(1)

# Stop on any placed cell that has no drawing
used = set()
for instance in top.each_inst():
    used.add(instance.cell_index)
empty = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"gds: FAIL {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    sys.exit(1)

# Stop if the signal vias were lost on the way
# The DEF reader drops the technology's fixed vias with only a warning when it cannot find their
# LEF, and the supply grid's own vias would still fill the via layers.
signal_vias = {"VIA_VIA12", "VIA_VIA23", "VIA_VIA34", "VIA_VIA45"}
found = set()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name in signal_vias and not layout.cell(instance.cell_index).bbox().empty():
        found.add(name)
if found != signal_vias:
    print(f"gds: FAIL no signal vias {' '.join(sorted(signal_vias - found))} in the layout")
    sys.exit(1)

# Write the merged layout
layout.write(gds_out)
print(f"gds: wrote {gds_out}, {len(used)} cell types, top {top_name}")
