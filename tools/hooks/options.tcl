# OPTIONS OF THE LAYOUT TOOL
# Options that the layout tool takes beyond OpenROAD's, by step. The flow
# scripts expand them where the step runs.

# The tree's leaves aim at the slew in ps that TREE_SLEW_AIM gives (the
# Makefile sets it). With TREE_SLEW_AIM=stock the tree builder takes its own
# aim from the libraries.
set ::tool_options(clock_tree) {-max_skew 30}
if {![info exists ::env(TREE_SLEW_AIM)]} {
    error "TREE_SLEW_AIM is not set"
}
if {[string is double -strict $::env(TREE_SLEW_AIM)]} {
    lappend ::tool_options(clock_tree) -max_slew $::env(TREE_SLEW_AIM)
} elseif {$::env(TREE_SLEW_AIM) ne "stock"} {
    error "TREE_SLEW_AIM is '$::env(TREE_SLEW_AIM)', neither a slew in ps nor stock"
}
set ::tool_options(repair_placed) {-few_cells}

# Timing repair after the tree and at global routing changes only the cells
# of failing paths. Without -few_cells, any failing endpoint makes the repair
# size every cell for slack and area, and it then turned 2,852 cells on paths
# that met into SLVT (13.4% of the 1.4 tile).
set ::tool_options(repair_tree) {-few_cells}
set ::tool_options(repair_routes) {-few_cells}
