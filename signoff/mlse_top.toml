include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "designs/mlse_top.json"
patience = 3

[files]
synth = "build/synth/mlse_top/netlist.v"
def = "build/top/final.def"
gds = "build/top/mlse_top.gds"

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

# RELEASE 1.4
# The power recovery spin's target: 12.9% under release 1.3.1's 137.8 mW, on
# the same bench run, corner, port loads and check.
[[goal]]
figure = "power_mw"
max = 120.0

[[macro]]
name = "mlse_tile"
lef = "build/tile/mlse_tile.lef"
gds = "build/tile/mlse_tile.gds"
lib = { slow = "build/tile/mlse_tile_SS.lib", typical = "build/tile/mlse_tile_TT.lib", fast = "build/tile/mlse_tile_FF.lib" }

# SCALE TABLE FAULTS
# One bit of one entry of the scaler's value table stuck at 0 in tile 3
# alone. The other runs spread their LLRs over too few values in each tile,
# so scale_table, in which every tile delivers every value at every code,
# must catch each.
[[fault]]
name = "table_minus_3_tile_3"
build = "sh tests/cases/scale_faults.sh table_minus_3_tile_3"
fails = "bench:run/test=scale_table"

[[fault]]
name = "table_minus_19_tile_3"
build = "sh tests/cases/scale_faults.sh table_minus_19_tile_3"
fails = "bench:run/test=scale_table"
