source $env(FLOW_HOOKS)/eco.tcl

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
read_db $env(OUT)/5_route.odb

set ::scan_enable_free 0
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(PLATFORM)/setRC.tcl
set_extraction_rules_file $env(PLATFORM)/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M2-M7

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

# ECO ROUNDS
# Each round repairs on extracted wires, routes the changed nets and extracts
# again, and a round that ends worse is taken back. Hold cells may take delay
# cells here as in the tree stage.
unset_dont_use {HB*_ASAP7_75t_L}
repair_on_routes 3 5 3 {M2 M7}

# Shift mode, with scan_en free, for the hold of its tree. A hold margin just
# under zero mends misses alone; at zero or more the repair also pads some 230
# scan hops that meet hold by a few ps.
unset_case_analysis [get_ports scan_en]
read_sdc $env(SDC_SHIFT)
repair_on_routes 1 0 -0.1 {M2 M7}
read_sdc $env(SDC_FUNC)
set_dont_use {HB*_ASAP7_75t_L}

# LAST MARKERS
set markers [finish_open_routes]
puts "router markers left: $markers"
check_antennas

write_db $env(OUT)/6_eco.odb
write_def $env(OUT)/6_eco.def
