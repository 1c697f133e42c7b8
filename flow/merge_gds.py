# ------------------------------------------------------------------------------
# merge_gds.py
# Routed DEF merged with the cell layouts into GDS
# ------------------------------------------------------------------------------

import re
import sys

import pya

# The file names and the top cell's name come from KLayout's -rd options.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF files are named in full, because the technology file's own paths
# count from the DEF's folder and would lose the vias.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# The LEF abstracts give way to the cells' own layouts. Vias that the DEF
# reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# The SRAMs have no layout and stay black boxes.
allowed = re.compile(empty_cells)
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and not allowed.fullmatch(cell.name)]
for name in missing:
    print(f"no layout for cell {name}")
orphans = [cell.name for cell in merged.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
for name in orphans:
    print(f"cell {name} is not placed")

merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
sys.exit(1 if missing or orphans else 0)
