import os
import re
import sys

import klayout.db as db

before_path, after_path = sys.argv[1:3]

# Layer names by the kit's map for LEF and DEF.
technology = open(os.path.join(os.environ["PLATFORM"], "KLayout", "asap7.lyt")).read()
names = {(int(layer), int(datatype)): name for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}


# Placed cells stand as instances, which must be the same in both, since a
# metal-only change moves, adds or removes none. Each layer is then compared
# flat, cells and tiles included.
def top_layout(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    placed = [(inst.cell.name, str(inst.dcplx_trans)) for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")]
    return layout, top, sorted(placed)


before, before_top, before_placed = top_layout(before_path)
after, after_top, after_placed = top_layout(after_path)
if before_placed != after_placed:
    sys.exit(f"placed cells differ: {len(before_placed)} in {before_path}, {len(after_placed)} in {after_path}")


def shapes(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# LAYERS
# A layer counts as changed where any shape drawn on it differs, a via's
# enclosure included, even if the shape falls inside one already there.
infos = {(info.layer, info.datatype): info for layout in (before, after) for info in layout.layer_infos()}
changed = []
for key in sorted(infos):
    info = infos[key]
    name = names.get(key, f"{info.layer}/{info.datatype}")
    old = {str(polygon) for polygon in shapes(before, before_top, info).each()}
    new = {str(polygon) for polygon in shapes(after, after_top, info).each()}
    if old == new:
        print(f"same     {name}: {len(old)} shapes")
        continue
    changed.append(name)
    print(f"changed  {name}: {len(new - old)} shapes added, {len(old - new)} removed, of {len(old)}")
print("masks " + " ".join(changed))
