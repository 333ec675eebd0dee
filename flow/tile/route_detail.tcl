# DESIGN
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 5_1_route_global.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# FILL
# Decap and filler cells go in before routing, because decap placed among
# routed wires can break their spacing. Each flavour fills beside its own
# cells, so both LVT and SLVT fill are given.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal M2-M5 -clock M2-M5
detailed_route -output_drc 5_2_route_detail.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef 5_2_route_detail.spef
read_spef 5_2_route_detail.spef
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 5_2_route_detail.paths.txt
report_checks -path_delay min -group_path_count 5 > 5_2_route_detail.hold.txt

# CHECKPOINT
write_db 5_2_route_detail.odb
write_def 5_2_route_detail.def
