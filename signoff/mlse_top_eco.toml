include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "designs/mlse_top_eco.json"
patience = 3

[files]
synth = "build/eco/synth/mlse_top/netlist.v"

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
