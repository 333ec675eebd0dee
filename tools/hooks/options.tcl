# OPTIONS OF THE LAYOUT TOOL
# Options that the layout tool takes beyond OpenROAD's, by step. The flow
# scripts expand them where the step runs.
# The tree's leaves aim at 45 ps of slew at SS in place of the libraries'
# 32.6 ps, so that a leaf buffer drives more registers and the tree has
# fewer and smaller buffers.
set ::tool_options(clock_tree) {-max_skew 30 -max_slew 45}
set ::tool_options(repair_placed) {-few_cells}

# Timing repair after the tree and at global routing changes only the cells
# of failing paths. Without -few_cells, any failing endpoint makes the repair
# size every cell for slack and area, and it then turned 2,852 cells on paths
# that met into SLVT (13.4% of the 1.4 tile).
set ::tool_options(repair_tree) {-few_cells}
set ::tool_options(repair_routes) {-few_cells}
