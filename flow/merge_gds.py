import os
import sys

import klayout.db as db

tech_lef = os.environ["MERGE_TECH_LEF"]
cell_lefs = os.environ["MERGE_CELL_LEFS"].split()
gds_files = os.environ["MERGE_GDS_FILES"].split()
layer_map = os.environ["MERGE_LAYER_MAP"]
def_file = os.environ["MERGE_DEF"]
output = os.environ["MERGE_GDS"]

# DEF WITH PLACEHOLDER CELLS
# Cell and macro views come from their GDS below, so the DEF reader leaves them empty and keeps only their names.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = [tech_lef] + cell_lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_lef_pins = True
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL VIEWS
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for gds in gds_files:
    layout.read(gds)

# CHECKS
empty = sorted(name for name in placeholders
               if layout.cell(name) is not None and layout.cell(name).bbox().empty())
missing = [name for name in empty if not name.startswith("VIA")]
if missing:
    sys.exit(f"merge_gds.py: no GDS view for {len(missing)} cells, such as {missing[0]}")

# Library cells that the design does not use arrive as extra top cells.
while len(layout.top_cells()) > 1:
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
            break

layout.write(output)
print(f"merge_gds.py: wrote {output} with top cell {top.name}")
