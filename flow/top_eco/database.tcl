# SIGN-OFF DATABASE
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)
write_db $::env(DATABASE)
