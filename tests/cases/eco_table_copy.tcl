# A copy of a routed level with the connections of an ECO table made and
# nothing routed, to try the spare check and the macro proof on a layout of
# full size before the ECO stage has run. Used spares lose dont_touch, as
# in the ECO stage. The copy goes to OUT_DB, OUT_DEF and OUT_VERILOG.
if {[info exists env(DB)]} {
    read_db $env(DB)
} else {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $env(TILE_LEF)
    read_def $env(DEF)
}
set block [ord::get_db_block]

set stream [open $env(TABLE)]
set rows [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream

foreach row $rows {
    lassign [split $row \t] name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "table names $name, which the layout lacks"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }

    # A dont_touch cell or net refuses a change of connection, so the tie
    # net is released for the cut and held again after it.
    if {[string match spare_* $name]} {
        $inst setDoNotTouch 0
    }
    set old [$iterm getNet]
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} {
        $old setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$held} {
        $old setDoNotTouch 1
    }
    $iterm connect $net
    puts "eco copy: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

write_db $env(OUT_DB)
write_def $env(OUT_DEF)
write_verilog $env(OUT_VERILOG)
puts "eco copy: [llength $rows] connections made"
