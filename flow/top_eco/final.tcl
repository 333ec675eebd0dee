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

# SPARES
# A DEF carries no dont_touch. Every spare that the change table does not
# use, and every group's tie net, gets it back as in 1.5, so that later
# repair and sizing leave them alone. The used spares stay without it.
set stream [open $env(TABLE)]
set used {}
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    lappend used [lindex [split $line \t] 0]
}
close $stream
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $kept kept dont_touch, [llength [lsort -unique [lsearch -all -inline $used spare_*]]] used"

# CHECKS
source [file dirname [info script]]/../router_check.tcl
require_no_markers $env(OUT)/final_drc.rpt
check_placement -verbose

# DATABASE AND NETLISTS
write_db $env(OUT)/final.odb
write_verilog $env(OUT)/final.v
write_verilog -include_pwr_gnd $env(OUT)/final_pg.v
