# LIBRARIES AND CORNERS
define_corners ss ff
foreach lib $env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $env(LIBS_FF) {
    read_liberty -corner ff $lib
}
if {[file exists $env(TILE_LIB_SS)]} {
    read_liberty -corner ss $env(TILE_LIB_SS)
    read_liberty -corner ff $env(TILE_LIB_FF)
}
read_db $env(OUT)/4_cts.odb

set ::scan_enable_free 0
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}

# LAYERS
# Signals and clocks stay on M2 to M7, under the supply-only M8 and M9. Over a
# tile only M6 and M7 are free, and the west margin carries some 270 wires in
# 8.2 um (the input pins down to the strip, the tagged samples back up to the
# first tile). Upper layers therefore keep only 10% of their tracks in hand,
# and M2 half, for pin access in the strip.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.1

# GLOBAL ROUTE
global_route -congestion_report_file $env(OUT)/5_route_congestion.rpt -guide_file $env(OUT)/5_route.guide -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# A floorplan trial stops here and is judged on these routes.
if {[info exists env(GLOBAL_ONLY)]} {
    report_tns
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    write_db $env(OUT)/5_1_groute.odb
    exit
}

# REPAIR ON GLOBAL ROUTES
# Hold is repaired to just under zero here, which ends the padding of some
# 330 scan hops that meet hold by a few ps (about 750 cells). The ECO rounds
# on extracted wires take what is left.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin -0.1 -max_buffer_percent 100
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $env(OUT)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

write_db $env(OUT)/5_route.odb
write_def $env(OUT)/5_route.def
