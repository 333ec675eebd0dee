# LAYOUT
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
if {[info exists env(TILE_LEF)]} {
    read_lef $env(TILE_LEF)
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF)

# ESTIMATES
source $env(PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $env(OUT).spef
write_verilog $env(OUT).v
puts "PLACED PARASITICS WRITTEN: $env(OUT).spef"
