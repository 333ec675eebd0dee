import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

platform = os.environ["PLATFORM"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["TILE_LEF"]]
cell_gds = os.environ["CELL_GDS"].split()
tile_gds = os.environ.get("TILE_GDS", "")

# READER
# The layer map and the LEF and DEF options come from the kit's KLayout
# technology, with every LEF given by its full path, so the result does not
# depend on the folder the DEF lies in.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top_name = os.environ.get("TOP", "mlse_top")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} holds no cell {top_name}")

# CELL LAYOUTS
# Every cell that the DEF places is replaced by its drawn layout. The tile's
# GDS stands in for its abstract once it exists.
sources = list(cell_gds)
# Vias of the DEF come in as cells of their own (VIA_*) and stay as drawn.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
if tile_gds and os.path.exists(tile_gds):
    sources.append(tile_gds)
else:
    print("Warning: the tile has no GDS yet, so mlse_tile keeps its abstract")
    placed.discard("mlse_tile")
for name in placed:
    layout.cell(name).clear()

# Reading into the same layout joins cells by name, and a cell that comes
# again in a later file (the kit's cells inside the tile's GDS) is overwritten
# with the same drawing, never doubled.
reader = db.LoadLayoutOptions()
reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sources:
    layout.read(path, reader)

missing = [name for name in sorted(placed) if layout.cell(name).is_empty()]
if missing:
    sys.exit("no layout for cells: " + " ".join(missing))

# Cells that only the drawn libraries brought in and nothing places are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)
# No timestamps, so that a rebuild gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"wrote {out_file}: {len(placed)} cell kinds under {top_name}")
