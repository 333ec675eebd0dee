# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# CHECKS
check_placement -verbose

# PARASITICS
# One set of rules serves every corner of this kit.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(DESIGN).router.spef
read_spef $::env(DESIGN).router.spef
report_worst_slack -max
report_worst_slack -min
report_design_area

# CHECKPOINT
# The netlist leaves out fill, decap and tap cells, which have no signal pins.
write_db 6_final.odb
write_def final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} final.v
write_abstract_lef -bloat_occupied_layers $::env(DESIGN).lef
