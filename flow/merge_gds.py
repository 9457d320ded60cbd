# GDS of the routed block, run as: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
#   -rd platform=DIR -rd allow_empty=REGEX
# The DEF is streamed with the platform's layer map, and every cell then takes its layout from the cells'
# GDS files. A cell without a layout stops the merge unless its name matches allow_empty.

import glob
import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))

# Cells stay empty placeholders here, so that only their GDS gives them shapes.
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
# Reading into the same layout adds each cell's shapes to the placeholder of the same name.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    layout.read(path, cell_options)

# Cells that the block does not use are dropped, and every used cell must have a layout.
used = set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
print(f"GDS: {len(used)} cells, {len(allowed)} left empty as allowed: {' '.join(allowed)}")
if missing:
    print(f"GDS: no layout for {' '.join(missing)}")
    sys.exit(1)

layout.write(gds_file)
print(f"GDS: wrote {gds_file}")
