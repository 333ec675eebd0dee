include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile_eco.json"

[files]
synth = "build/eco/synth/mlse_tile/netlist.v"
def = "build/tile_eco/final.def"
gds = "build/tile_eco/mlse_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties the scan outputs low"

# Port budgets of the tile. The chain hop spends most of its period in the
# launching neighbour, so the west inputs arrive late and the east outputs
# leave early. The two budgets add up to one period, and their hold sides meet.
[[timing.port]]
name = "sample_in_*"
input_ns = [0.03, 0.72]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "llr_in_*"
input_ns = [0.03, 0.72]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "sample_out_*"
output_ns = [-0.03, 0.28]
load_ff = 10

[[timing.port]]
name = "llr_out_*"
output_ns = [-0.03, 0.28]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_index*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "overrun"
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
load_ff = 10

# RELEASE 1.3 ECO
# The scale is added to the routed 1.2 tile, which stays as it was but for
# the new cells and the nets that they touch. The new flops are new sinks of
# the clock tree. The ECO's timing repair gave the buffers and inverters of
# the LLR trees that the scaler now drives larger cells, and moved those that
# no longer fit in place.
[frozen]
start = "build/tile/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
    "u_llr_scale.*",
    "rebuffer741", "rebuffer745", "rebuffer757", "rebuffer771", "rebuffer772", "rebuffer773",
    "rebuffer774", "rebuffer784", "rebuffer788", "rebuffer793", "rebuffer794", "rebuffer1402",
    "rebuffer1403", "rebuffer1636", "rebuffer1845", "rebuffer1846", "rebuffer2653", "rebuffer2654",
    "rebuffer2656", "rebuffer2802", "rebuffer2803",
]
reason = "the LLR scale is a functional ECO on the routed release 1.2 tile; its ten code flops u_llr_scale.* are new sinks of the ungated clock tree, and the rebuffer cells are buffers and inverters of the LLR fanout trees behind the scaler, which the ECO's timing repair resized to make up the scaler's delay and which no longer fit in their sites"

# SCALE FAULTS
# Each build puts one fault into the patched RTL of the copy, and the scale
# run named under fails must catch it.
[[fault]]
name = "llr_load_late"
build = "make eco-sources && sh tests/cases/eco_faults.sh llr_load_late build/eco/src"
fails = "bench:run/test=scale_overlap"

[[fault]]
name = "llr_load_late_after_reset"
build = "make eco-sources && sh tests/cases/eco_faults.sh llr_load_late build/eco/src"
fails = "bench:run/test=scale_reset"

[[fault]]
name = "llr_copy_removed"
build = "make eco-sources && sh tests/cases/eco_faults.sh llr_copy_removed build/eco/src"
fails = "bench:run/test=scale_overlap"

[[fault]]
name = "enable_ignored"
build = "make eco-sources && sh tests/cases/eco_faults.sh enable_ignored build/eco/src"
fails = "bench:run/test=scale_hold"

[[fault]]
name = "reset_code_one"
build = "make eco-sources && sh tests/cases/eco_faults.sh reset_code_one build/eco/src"
fails = "bench:run/test=scale_reset"

[[fault]]
name = "tie_toward_zero"
build = "make eco-sources && sh tests/cases/eco_faults.sh tie_toward_zero build/eco/src"
fails = "bench:run/test=scale"

# Bounds on the ECO from its trial run (tile_eco_1): the 311 synthesized
# cells and up to 1.5 times the 74 cells of its timing repair; no 1.2 cell
# removed; at most the 40 tree cells that the repair may change resized or
# moved; and at most 600 nets of the ECO's own routed again, with the
# neighbours that the router moves to make way, 0.8 for each in the trial
# (401 for 499).
[[goal]]
figure = "cells_added"
max = 430

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 1100
