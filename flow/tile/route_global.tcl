source $::env(FLOW_HOOKS)/options.tcl

# DESIGN
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 4_cts.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# GLOBAL ROUTE
# M1 holds only the cells' pins. A quarter of each layer is kept back for
# the detailed router's via and pin access, as the platform does.
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file 5_1_route_global.congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 15 {*}$::tool_options(repair_routes)
repair_timing -hold -hold_margin 10

# DETAILED PLACEMENT
# Cells moved by legalization are routed again.
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file 5_1_route_global.congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 5_1_route_global.paths.txt
report_checks -path_delay min -group_path_count 5 > 5_1_route_global.hold.txt

# CHECKPOINT
write_guides 5_1_route_global.guide
write_db 5_1_route_global.odb
write_def 5_1_route_global.def
