# ===========================================================================
# stream_gds.py  Final DEF and cell layouts to one GDS
# ===========================================================================

# Run by gds.tcl, with tech, lefs, def_file, cells, empty, top and out given
# by klayout -rd

import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The platform's .lyt names its LEF files relative to the DEF's folder.
# They are given here with whole paths, so the vias of the routing come
# through wherever the DEF lies.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are outlines only, apart from the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cells.split():
    layout.read(name)

# Only the design's own tree goes out, so unused cells of the libraries
# are dropped
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("[ERROR] cell %s is placed nowhere" % cell.name)
        errors += 1

result.write(out)
print("[INFO] %s: %d cells, %d errors" % (out, result.cells(), errors))
sys.exit(1 if errors else 0)
