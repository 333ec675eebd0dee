include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "designs/mlse_top_eco.json"
patience = 3

[files]
synth = "build/eco/synth/mlse_top/netlist.v"
def = "build/top_eco/final.def"
gds = "build/top_eco/mlse_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chain is stitched after global placement and the tiles' chains are wired to the south pins, while the RTL ties the scan outputs low"

# The overrun clear leaves the tile as it is, so the 1.5 tile's views serve.
[[macro]]
name = "mlse_tile"
lef = "build/tile/mlse_tile.lef"
gds = "build/tile/mlse_tile.gds"
lib = { slow = "build/tile/mlse_tile_SS.lib", typical = "build/tile/mlse_tile_TT.lib", fast = "build/tile/mlse_tile_FF.lib" }

# RELEASE 1.4
# The power recovery spin's target, held by every later release.
[[goal]]
figure = "power_mw"
max = 120.0

# RELEASE 1.5.1
# A metal-only change on the routed 1.5 macro. Its base layers, cells,
# places, pins and clock tree are those of 1.5, and every layer that the
# change's routes do not take is held.
[frozen]
start = "build/top/final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "V4", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the overrun clear is made from the strip's spares and new wires on M1 to M4 alone, routed with every other net held"

# The change's own targets (specification, section Overrun clear): no cell
# added, removed, resized or moved, and no net rerouted beyond the table's
# eleven and the five tie nets that its spares leave.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

# OVERRUN CLEAR FAULTS
# One fault of the clear in the patched copy each. The overrun run meets every
# one with the flag high. The random run never drops a segment, so its flag
# stays low and only a clear that sets the flag shows there.
[[fault]]
name = "clear_without_valid"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_without_valid build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_without_type"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_without_type build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_bit_66"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_bit_66 build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_bit_68"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_bit_68 build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_over_drop"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_over_drop build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_over_reset"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_over_reset build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_late"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_late build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_early"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_early build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_after_chain"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_after_chain build/eco/src"
fails = "bench:run/test=overrun"

[[fault]]
name = "clear_sets_flag"
build = "make eco-sources && sh tests/cases/clear_faults.sh clear_sets_flag build/eco/src"
fails = "bench:run/test=random,seed=2"
