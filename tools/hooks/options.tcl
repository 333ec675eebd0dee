# OPTIONS OF THE LAYOUT TOOL
# Options that the layout tool takes beyond OpenROAD's, by step. The flow
# scripts expand them where the step runs.
# The tree's leaves aim at 45 ps of slew at SS in place of the libraries'
# 32.6 ps, so that a leaf buffer drives more registers and the tree has
# fewer and smaller buffers.
set ::tool_options(clock_tree) {-max_skew 30 -max_slew 45}
set ::tool_options(repair_placed) {-few_cells}
