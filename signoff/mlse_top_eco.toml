include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "designs/mlse_top_eco.json"
patience = 3

# The ECO'd tile's views and its own sign-off run. Before that tile is
# built, a copy of the 1.2 tile's views can stand in (-D tile=FOLDER).
[vars]
tile = "build/tile_eco"
tile_run = "build/signoff/mlse_tile_eco"

[files]
synth = "build/synth/mlse_top/netlist.v"
odb = "build/top_eco/final_openroad.odb"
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

[[macro]]
name = "mlse_tile"
lef = "$tile/mlse_tile.lef"
gds = "$tile/mlse_tile.gds"
lib = { slow = "$tile/mlse_tile_SS.lib", typical = "$tile/mlse_tile_TT.lib", fast = "$tile/mlse_tile_FF.lib" }
report = "$tile_run/report.json"

# RELEASE 1.3 ECO
# The top is not changed by the LLR scale. Its database is the routed 1.2
# macro with the ECO'd tile's abstract, so everything the top draws itself
# is held to that macro.
[frozen]
start = "build/top/final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the LLR scale is a functional ECO inside the tile, so the routed 1.2 macro takes the ECO'd tile as it stands"

# SCALE TABLE FAULTS
# One bit of one entry of the scaler's value table stuck at 0 in tile 3
# alone. The other runs spread their LLRs over too few values in each tile,
# so scale_table, in which every tile delivers every value at every code,
# must catch each.
[[fault]]
name = "table_minus_3_tile_3"
build = "make eco-sources && sh tests/cases/eco_faults.sh table_minus_3_tile_3 build/eco/src"
fails = "bench:run/test=scale_table"

[[fault]]
name = "table_minus_19_tile_3"
build = "make eco-sources && sh tests/cases/eco_faults.sh table_minus_19_tile_3 build/eco/src"
fails = "bench:run/test=scale_table"
