import os
import re
import sys

import pya

# the platform's layer map and datatypes: drawn 0, pins 251, labels 2
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_name = os.environ["DESIGN_NAME"]
top = layout.cell(top_name)

# the cells' drawn views replace the abstracts that came with the DEF, and vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_CELLS"].split():
    layout.read(path)

# only the tree under the top, with every standard cell kept as an instance
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# the srams have no drawn view and stay empty, as black boxes
blank = re.compile(os.environ["GDS_ALLOW_EMPTY"])
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not blank.fullmatch(cell.name)]
loose = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"no drawn view for {name}")
for name in loose:
    print(f"cell {name} is placed nowhere")
if empty or loose:
    sys.exit(1)

# no dates in the header, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(os.environ["GDS_OUT"], save)
print(f"wrote {os.environ['GDS_OUT']} with {merged.cells()} cells")
