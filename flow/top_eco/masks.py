import os
import re
import sys

import klayout.db as db

before_path, after_path = sys.argv[1:3]

# Layer names by the kit's map for LEF and DEF.
technology = open(os.path.join(os.environ["PLATFORM"], "KLayout", "asap7.lyt")).read()
names = {(int(layer), int(datatype)): name for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}


# Placed cells stand as instances, which must be the same in both, since a
# metal-only change moves, adds or removes none; their own layouts come from
# the same libraries. What the layouts draw themselves is then compared: the
# top cell's shapes with those of the DEF's via cells placed in it.
def top_layout(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    placed = []
    drawn = {index: db.Region(top.shapes(index)) for index in layout.layer_indexes()}
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA_"):
            placed.append((inst.cell.name, str(inst.dcplx_trans)))
            continue
        for index in layout.layer_indexes():
            if not inst.cell.shapes(index).is_empty():
                drawn[index].insert(db.Region(inst.cell.shapes(index)).transformed(inst.cplx_trans))
    return layout, drawn, sorted(placed)


before, before_drawn, before_placed = top_layout(before_path)
after, after_drawn, after_placed = top_layout(after_path)
if before_placed != after_placed:
    sys.exit(f"placed cells differ: {len(before_placed)} in {before_path}, {len(after_placed)} in {after_path}")


def shapes(layout, drawn, info):
    index = layout.find_layer(info)
    return db.Region() if index is None else drawn[index]


# LAYERS
# A layer counts as changed where any shape drawn on it differs, a via's
# enclosure included, even if the shape falls inside one already there. The
# merged shapes of each changed layer are compared too, since a mask whose
# merged geometry is the same need not be made again. The placed cells' own
# shapes are left out of that, so an enclosure inside a cell's pin still
# reads as a change of merged geometry.
infos = {(info.layer, info.datatype): info for layout in (before, after) for info in layout.layer_infos()}
changed = []
reshaped = []
for key in sorted(infos):
    info = infos[key]
    name = names.get(key, f"{info.layer}/{info.datatype}")
    old = {str(polygon) for polygon in shapes(before, before_drawn, info).each()}
    new = {str(polygon) for polygon in shapes(after, after_drawn, info).each()}
    if old == new:
        print(f"same     {name}: {len(old)} shapes")
        continue
    changed.append(name)
    difference = shapes(before, before_drawn, info) ^ shapes(after, after_drawn, info)
    area = difference.area() * after.dbu ** 2
    if difference.is_empty():
        outcome = "merged geometry the same"
    else:
        reshaped.append(name)
        outcome = f"merged geometry differs over {area:.3f} um2"
    print(f"changed  {name}: {len(new - old)} shapes added, {len(old - new)} removed, of {len(old)}; {outcome}")
print("geometry " + " ".join(reshaped))
print("masks " + " ".join(changed))
