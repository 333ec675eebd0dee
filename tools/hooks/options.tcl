# OPTIONS OF THE LAYOUT TOOL
# Options that the layout tool takes beyond OpenROAD's, by step. The flow
# scripts expand them where the step runs.
set ::tool_options(clock_tree) {-max_skew 30}
set ::tool_options(repair_placed) {-few_cells}
