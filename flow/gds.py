# GDS merge of one level

import os
import re
import sys

import klayout.db as kdb

# Read the settings
platform = os.environ["PLATFORM_DIR"]
design = os.environ["GDS_DESIGN"]
def_path = os.environ["GDS_DEF"]
out_path = os.environ["GDS_OUT"]
lef_paths = os.environ["GDS_LEFS"].split()
gds_paths = os.environ["GDS_FILES"].split()
hollow_cells = re.compile(r"^RM_IHPSG13_1P_BITKIT_16x2_")

# Read the layout with the kit's layer map
# Vias and fill keep the shapes that the DEF gives; every other cell is emptied for its GDS to fill it.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
layout = kdb.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {design}")
print(f"gds: read {def_path}")
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.upper().startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# Merge the cells' own GDS
for path in gds_paths:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the design alone and check that no cell stayed empty
merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and not cell.name.endswith("_DEF_FILL") and not hollow_cells.match(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
merged.write(out_path)
print(f"gds: wrote {out_path} with {merged.cells()} cells")
