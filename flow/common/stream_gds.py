import fnmatch
import os
import sys

import pya

# settings come from klayout -rd, lists separated by spaces
design_def = os.path.abspath(globals()["def"])
technology_file = globals()["lyt"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_gds_files = globals()["gds"].split()
allowed_empty = globals().get("empty", "").split()
output = globals()["out"]

# the platform's technology gives the layer map; its own LEF paths count from
# the DEF's folder, so the LEFs are named here in full instead
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(design_def, options)
top = layout.top_cell()

# library cells come in from the DEF as their LEF abstracts; they are emptied
# and take their drawn layouts from the kit's GDS files
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
library_cells = {}
for cell in layout.each_cell():
    if cell.name in masters:
        library_cells[cell.name] = cell.cell_index()
        cell.clear()
for path in cell_gds_files:
    layout.read(path)

empty = [name for name, index in library_cells.items() if layout.cell(index).is_empty()]
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed_empty)]
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# cells of the kit that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# pins on the metal's own datatype as well, so that a wire of the level above
# that ends on a pin shape meets drawn metal
pin_datatype = 251
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(output)
print(f"stream_gds: {top.name} to {output}, {len(library_cells)} library cells, {len(empty)} kept empty ({', '.join(sorted(empty))})")
