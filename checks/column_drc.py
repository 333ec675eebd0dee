import os
import subprocess
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

layout_file, windows_file, deck = sys.argv[1:4]
top_name = os.environ.get("TOP", "mlse_column")
klayout = os.environ.get("KLAYOUT", "klayout")
threads = os.environ.get("DRC_THREADS", "4")


def stop(text):
    print(f"COLUMN DRC FAIL: {text}")
    sys.exit(1)


# WINDOWS AND OUTLINES
# Written by the routed trial in its own database units.
outlines = {}
windows = {}
scale = None
with open(windows_file) as stream:
    for line in stream:
        fields = line.split()
        if fields[:1] == ["dbu"]:
            scale = 1.0 / int(fields[1])
        elif fields[:1] in (["outline"], ["window"]) and len(fields) == 6:
            target = outlines if fields[0] == "outline" else windows
            target[fields[1]] = [int(value) for value in fields[2:]]
        elif fields:
            stop(f"{windows_file} has a line that does not parse: {line.strip()}")
if scale is None or not windows or not outlines:
    stop(f"{windows_file} gives no windows, outlines or units")
windows = {name: db.DBox(*(value * scale for value in box)) for name, box in windows.items()}
outlines = {name: db.DBox(*(value * scale for value in box)) for name, box in outlines.items()}

layout = db.Layout()
layout.read(layout_file)
top = layout.cell(top_name)
if top is None:
    stop(f"{layout_file} holds no cell {top_name}")
macro = layout.cell("mlse_top")
if macro is None or macro.is_empty() or macro.is_ghost_cell():
    stop(f"{layout_file} holds no drawn mlse_top")

# CLIPPED LAYOUT
# Every layer of each window, flat, in one cell, so that each marker of the
# deck comes out once and in the column's own coordinates.
clipped = db.Layout()
clipped.dbu = layout.dbu
target = clipped.create_cell("column_windows")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    region = db.Region()
    for box in windows.values():
        area = db.Region(box.to_itype(layout.dbu))
        region += db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu))) & area
    if not region.is_empty():
        target.shapes(clipped.layer(info)).insert(region)
clipped_file = "column_windows.gds"
clipped.write(clipped_file)

# Chip wires are what is left on the drawn layers once the macro is emptied,
# less the outline layers of the kit's map (BOUNDARY 100/0, DIEAREA 235/0).
# Each should lie in a window, or the deck does not see it.
macro.clear()
chip = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer not in (100, 235):
        chip += db.Region(top.begin_shapes_rec(index))
covered = db.Region()
for box in windows.values():
    covered.insert(box.to_itype(layout.dbu))
outside = chip - covered
print(f"windows: {len(windows)}, {sum(box.area() for box in windows.values()):.1f} um2; "
      f"chip shapes {chip.count()}, {outside.count()} reaching outside every window")
for polygon in list(outside.each())[:10]:
    print(f"outside the windows: {polygon.bbox().to_dtype(layout.dbu)}")

# DECK
# The kit's deck runs from a copy whose thread count is pinned.
with open(deck) as stream:
    text = stream.read()
if text.count("threads(8)") != 1:
    stop(f"{deck} does not set its threads where expected")
deck_copy = "asap7_drc.lydrc"
with open(deck_copy, "w") as stream:
    stream.write(text.replace("threads(8)", f"threads({threads})"))
report = "column_windows.lyrdb"
if os.path.exists(report):
    os.remove(report)
with open("column_drc_deck.log", "w") as log:
    run = subprocess.run([klayout, "-b", "-r", deck_copy, "-rd", f"in_gds={clipped_file}", "-rd", f"report_file={report}"],
                         stdout=log, stderr=subprocess.STDOUT)
if run.returncode != 0 or not os.path.exists(report):
    stop(f"the deck ended with exit {run.returncode} and {'a' if os.path.exists(report) else 'no'} report; see column_drc_deck.log")

# MARKERS
# Each marker by rule and by where it lies: wholly in the chip's wires,
# across a macro's edge, in a macro's edge strip, or in that strip on the
# window's own cut, where clipping leaves shapes that are not drawn so.
def on_cut(box):
    for window in windows.values():
        if window.overlaps(box):
            inner = window.enlarged(-0.001, -0.001)
            return not (inner.contains(box.p1) and inner.contains(box.p2))
    return False


database = rdb.ReportDatabase("")
database.load(report)
rules = {category.rdb_id(): category.name() for category in database.each_category()}
kinds = ("chip", "across", "macro", "cut")
counts = {}
for item in database.each_item():
    box = db.DBox()
    for value in item.each_value():
        for kind in ("box", "polygon", "edge", "edge_pair", "path"):
            if getattr(value, f"is_{kind}")():
                box += getattr(value, kind)().bbox()
                break
    if box.empty():
        stop(f"a marker of {rules[item.category_id()]} has no shape")
    inside = [name for name, outline in outlines.items() if outline.contains(box.p1) and outline.contains(box.p2)]
    touching = [name for name, outline in outlines.items() if outline.overlaps(box) or outline.touches(box)]
    kind = ("cut" if on_cut(box) else "macro") if inside else "across" if touching else "chip"
    counts.setdefault(rules[item.category_id()], Counter())[kind] += 1

print(f"{'rule':24s} " + " ".join(f"{kind:>7s}" for kind in kinds))
totals = Counter()
for rule in sorted(counts):
    totals.update(counts[rule])
    print(f"{rule:24s} " + " ".join(f"{counts[rule][kind]:7d}" for kind in kinds))
print(f"{'all':24s} " + " ".join(f"{totals[kind]:7d}" for kind in kinds))
print(f"COLUMN DRC REPORTED: {sum(totals.values())} markers in {len(counts)} rules on {len(windows)} windows, "
      + ", ".join(f"{totals[kind]} {kind}" for kind in kinds))
