#!/usr/bin/env python3
import re
import sys

lef_path, csv_path = sys.argv[1], sys.argv[2]
text = open(lef_path).read()

macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())

# SIGNAL PINS
# Supply pins are straps across the whole macro and are left out. A pin's
# place is the centre of its first rectangle, and its edge is the outline
# side that this rectangle touches.
rows = []
for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = match.groups()
    use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M).group(1).lower()
    layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M).group(1)
    x1, y1, x2, y2 = (float(value) for value in re.search(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M).groups())
    if x1 <= 0.0:
        edge = "west"
    elif x2 >= width:
        edge = "east"
    elif y1 <= 0.0:
        edge = "south"
    elif y2 >= height:
        edge = "north"
    else:
        sys.exit(f"{lef_path}: pin {name} does not touch the outline")
    rows.append((edge, (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2, name, direction, layer,
                 (x1 + x2) / 2, (y1 + y2) / 2))

if not rows:
    sys.exit(f"{lef_path}: no signal pin found")

# WRITE
# Slots count along each edge from the south-west corner.
with open(csv_path, "w") as stream:
    stream.write(f"# written by flow/top/pin_list.py from the abstract of {macro}, {width:.3f} x {height:.3f} um\n")
    stream.write("block,edge,slot,layer,offset_um,pin,direction,x_um,y_um\n")
    for edge in ("west", "east", "south", "north"):
        on_edge = sorted(row for row in rows if row[0] == edge)
        for slot, (_, offset, name, direction, layer, x, y) in enumerate(on_edge):
            stream.write(f"{macro},{edge},{slot},{layer},{offset:.3f},{name},{direction},{x:.3f},{y:.3f}\n")
