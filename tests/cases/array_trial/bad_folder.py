import os
import re
import sys

import klayout.db as db

folder = sys.argv[1]
pin = "in_data[64]"

# MOVED PIN
# One track of M4, the layer of the west and east buses, read from the kit.
with open(os.environ["TECH_LEF"]) as stream:
    track = float(re.search(r"^LAYER M4\b.*?^\s*PITCH\s+([\d.]+)", stream.read(), re.S | re.M).group(1))

lef_path = os.path.join(folder, "mlse_top.lef")
with open(lef_path) as stream:
    lef = stream.read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef, re.S | re.M)


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT {x1:g} {y1 + track:.3f} {x2:g} {y2 + track:.3f} ;"


moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, block.group(0))
# The copy is replaced rather than written through, so that a linked copy
# never changes the folder it came from.
os.remove(lef_path)
with open(lef_path, "w") as stream:
    stream.write(lef[:block.start()] + moved + lef[block.end():])
print(f"{pin} moved {track} um north in {lef_path}")

# UNDEFINED CELL
# The macro's GDS gets a reference to a cell that it never defines.
gds_path = os.path.join(folder, "mlse_top.gds")
layout = db.Layout()
layout.read(gds_path)
missing = layout.create_cell("mlse_spare_cell")
missing.ghost_cell = True
layout.cell("mlse_top").insert(db.CellInstArray(missing.cell_index(), db.Trans()))
os.remove(gds_path)
layout.write(gds_path)
print(f"mlse_spare_cell referenced but not defined in {gds_path}")
