# DESIGN
# The spliced DEF of the ECO: every cell, fill and net of the routed 1.5
# macro as it stood, with the change table's nets routed again.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(OUT)/final.def
set block [ord::get_db_block]

# CHECKS
set markers [drt::check_drc -output_file $env(OUT)/final_drc.rpt]
check_placement -verbose

# DATABASE AND NETLISTS
write_db $env(OUT)/final.odb
write_verilog $env(OUT)/final.v
write_verilog -include_pwr_gnd $env(OUT)/final_pg.v
