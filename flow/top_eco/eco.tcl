# DESIGN
# The routed 1.2 macro as its final stage wrote it, with the ECO'd tile's
# abstract read in place of the 1.2 one. The top's own cells, wires, pins,
# clock tree and fill are taken over as they stand and nothing is placed or
# routed, so the database differs from its start only in the tile it names.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(START)
set block [ord::get_db_block]

# TILES
# Every tile instance must bind to the new abstract with all its pins
# connected as before, or the start and the abstract do not belong together.
set tiles 0
set unconnected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "mlse_tile"} {
        continue
    }
    incr tiles
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts "tiles: $tiles instances of mlse_tile from [file tail $env(TILE_LEF)]"
if {$tiles == 0} {
    error "$env(START) places no mlse_tile"
}
if {[llength $unconnected] > 0} {
    error "[llength $unconnected] tile pins are unconnected, first [lindex $unconnected 0]"
}
puts "instances: [llength [$block getInsts]], nets: [llength [$block getNets]], pins: [llength [$block getBTerms]]"

# DATABASE AND NETLISTS
write_db $env(OUT)/final.odb
write_def $env(OUT)/final.def
write_verilog $env(OUT)/final.v
write_verilog -include_pwr_gnd $env(OUT)/final_pg.v
