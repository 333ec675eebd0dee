# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists ::env(TILE_LEF)]} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(DEF)

# PARASITICS
# One set of rules serves every corner of this kit.
source [file dirname [info script]]/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(SPEF)
