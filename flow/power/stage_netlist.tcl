# LAYOUT OF THE STAGE
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# NETLIST
# Fill, decap and tap cells have no signal pins and are left out, as in the
# final netlist.
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(NETLIST)
