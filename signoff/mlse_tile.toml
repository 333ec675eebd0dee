include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

# The layout folder can be another build of the tile's layout, such as the
# other clock tree (-D layout=build/tree_stock/tile).
[vars]
layout = "build/tile"

[files]
synth = "build/synth/mlse_tile/netlist.v"
def = "$layout/final.def"
gds = "$layout/mlse_tile.gds"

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

# SCALE FAULTS
# Each build puts one fault into the copy's RTL, and the scale run named
# under fails must catch it.
[[fault]]
name = "llr_load_late"
build = "sh tests/cases/scale_faults.sh llr_load_late"
fails = "bench:run/test=scale_overlap"

[[fault]]
name = "llr_load_late_after_reset"
build = "sh tests/cases/scale_faults.sh llr_load_late"
fails = "bench:run/test=scale_reset"

[[fault]]
name = "llr_copy_removed"
build = "sh tests/cases/scale_faults.sh llr_copy_removed"
fails = "bench:run/test=scale_overlap"

[[fault]]
name = "enable_ignored"
build = "sh tests/cases/scale_faults.sh enable_ignored"
fails = "bench:run/test=scale_hold"

[[fault]]
name = "reset_code_one"
build = "sh tests/cases/scale_faults.sh reset_code_one"
fails = "bench:run/test=scale_reset"

[[fault]]
name = "tie_toward_zero"
build = "sh tests/cases/scale_faults.sh tie_toward_zero"
fails = "bench:run/test=scale"
