source $::env(FLOW_HOOKS)/options.tcl

# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 2_place_global.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# TIMING REPAIR
# Repair aims 40 ps past the clock, which the clock tree's skew and the routed
# wires will take back. It costs about 2% of cells in SLVT and no area.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 {*}$::tool_options(repair_placed)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > 3_place_detail.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 3_place_detail.paths.txt
report_checks -path_delay min -group_path_count 5 > 3_place_detail.hold.txt

# CHECKPOINT
write_db 3_place_detail.odb
write_def 3_place_detail.def
write_verilog 3_place_detail.v
