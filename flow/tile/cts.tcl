source $::env(FLOW_HOOKS)/options.tcl

# DESIGN
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 3_place_detail.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# The platform's clock wire estimate has more than twice the resistance of
# M5. The tree's upper levels run on M4 and M5, so they are priced as M5.
set_wire_rc -clock -layer M5

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# CLOCK TREE
# LVT buffers only. The skew bound keeps the port registers near the mean
# arrival, against which every port budget counts.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr none {*}$::tool_options(clock_tree)
report_cts -out_file 4_cts.tree.txt

# SCAN ORDER BY CLOCK LEAF
set block [ord::get_db_block]
source [file dirname [info script]]/scan_order.tcl

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again so that port delays count from the mean
# arrival of the tree that now stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free, so this covers the shift paths too. Hold repair
# keeps a margin for the extracted wires and for flat timing at the top.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 12

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 4_cts.paths.txt
report_checks -path_delay min -group_path_count 5 > 4_cts.hold.txt

# CHECKPOINT
write_db 4_cts.odb
write_def 4_cts.def
