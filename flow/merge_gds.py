import re
import sys

import pya

# The technology file gives the layer map. Its LEF paths count from its own folder, so the LEF
# files are named in full, or the signal vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: {top} is not in the DEF")

# The DEF reader builds each cell from its LEF abstract. Those are emptied, so that the cells'
# layouts fill them, and the vias it made from the LEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds.split():
    layout.read(gds_file)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays an empty abstract")
        else:
            print(f"merge_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: ERROR {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"merge_gds: wrote {out}")
