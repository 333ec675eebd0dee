import os
import sys

import klayout.db as db

# INPUTS
platform = os.environ["PLATFORM"]
def_file, gds_file = sys.argv[1:3]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
cell_gds_files = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if name.endswith(".gds") and ("_L_" in name or "_SL_" in name)
)

# LAYER MAP
# The platform's technology file maps LEF and DEF layers to GDS numbers. Its
# LEF paths are relative and are replaced by absolute ones here, because they
# count from the DEF's folder and would otherwise drop every signal via.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_gds_files
config.macro_resolution_mode = 0
options.lefdef_config = config

# STREAM
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must come from the kit's GDS with its own drawn layers;
# a cell that fell back to its LEF outline would hide a missing layout.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells without layout, first {sorted(empty)[:5]}")

# No time stamps, so that the same layout streams to the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"stream: {gds_file} with {top.child_instances()} instances of "
      f"{sum(1 for _ in top.each_child_cell())} cells, top cell {top.name}")
