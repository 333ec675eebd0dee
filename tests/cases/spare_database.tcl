# The good small tile as a database of the layout tool, with its spares FIRM
# and dont_touch, but spare_g01_maj LOCKED and spare_g02_maj not
# dont_touch, to OUT_DB.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[$inst getName] eq "spare_g01_maj"} {
        $inst setPlacementStatus LOCKED
    } else {
        $inst setPlacementStatus FIRM
    }
    $inst setDoNotTouch [expr {[$inst getName] ne "spare_g02_maj"}]
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
write_db $env(OUT_DB)
