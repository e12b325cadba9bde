# ----------------------------------------------------------------------------
# gds.py: routed DEF merged with the cell layouts into one GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

# The technology's LEF list is relative to the folder of the DEF it was made
# for; a wrong list loses the vias with a warning only, so the LEFs are given
# here by absolute path
technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit("gds: %s has no cell %s" % (def_file, top))

# Cells keep only the via cells made from the LEF; the cell layouts fill the rest
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(os.path.abspath(path))

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

faults = 0
allowed = re.compile(black_boxes)
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        faults += 1
    if cell.parent_cells() == 0:
        print("gds: cell %s is not placed under %s" % (cell.name, top))
        faults += 1

# Every via of the DEF must have come through, or the LEF list was wrong
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("gds: no via cells came from the DEF")
    faults += 1

if faults:
    sys.exit("gds: %d faults, %s not written" % (faults, out))
# No time stamps, so that the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(os.path.abspath(out), save_options)
print("gds: wrote %s with %d cells, %d of them vias" % (out, merged.cells(), vias))
