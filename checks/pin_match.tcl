set faults {}
set pairs 0

proc fault {text} {
    lappend ::faults $text
    puts "mismatch: $text"
}

# Layer and box of a pin, as {layer x1 y1 x2 y2} in DBU.
proc master_pin {master name} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        return {}
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc port_pin {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc show {shape} {
    lassign $shape layer x1 y1 x2 y2
    return [format "%s y %.3f..%.3f" $layer [expr {$y1 / double($::dbu)}] [expr {$y2 / double($::dbu)}]]
}

# Same layer and same vertical span.
proc same_band {one two} {
    lassign $one layer_one x y1_one x y2_one
    lassign $two layer_two x y1_two x y2_two
    return [expr {$layer_one eq $layer_two && $y1_one == $y1_two && $y2_one == $y2_two}]
}

# LIBRARIES
read_lef $env(TECH_LEF)
if {[info exists env(TOP_DEF)]} {
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
}
read_lef $env(TILE_LEF)
set master [[ord::get_db] findMaster mlse_tile]
if {$master eq "NULL"} {
    puts "PIN MATCH FAIL: $env(TILE_LEF) holds no mlse_tile"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [$master getWidth]

# TILE CHAIN PINS
# Every west pin of a chain has its east partner at the same height and on
# the same layer, each on its own edge.
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach {west east} {sample_in_ sample_out_ llr_in_ llr_out_} {
        foreach {from to} [list $west $east $east $west] {
            if {[string first $from $name] != 0} {
                continue
            }
            set partner $to[string range $name [string length $from] end]
            set shape [master_pin $master $name]
            set other [master_pin $master $partner]
            if {$other eq ""} {
                fault "tile pin $name has no partner $partner"
                continue
            }
            if {$from ne $west} {
                continue
            }
            incr pairs
            if {![same_band $shape $other]} {
                fault "tile $name ([show $shape]) against $partner ([show $other])"
            }
            if {[lindex $shape 1] != 0} {
                fault "tile $name is not on the west edge"
            }
            if {[lindex $other 3] != $tile_width} {
                fault "tile $partner is not on the east edge"
            }
        }
    }
}
puts "tile: $pairs chain pin pairs"
if {$pairs == 0} {
    fault "the tile has no chain pins"
}

# MACRO EDGE PINS
# The macro's in_* pins copy the first tile's sample_in_* pins and its out_*
# pins the last tile's llr_out_* pins, in layer and in height above the die.
if {[info exists env(TOP_DEF)]} {
    read_def $env(TOP_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend tiles [list [lindex [$inst getLocation] 0] $inst]
            if {[$inst getOrient] ne "R0"} {
                fault "tile [$inst getName] is in [$inst getOrient], not R0"
            }
        }
    }
    if {[llength $tiles] == 0} {
        fault "$env(TOP_DEF) holds no tile"
    } else {
        set tiles [lsort -integer -index 0 $tiles]
        set west_tile [lindex $tiles 0 1]
        set east_tile [lindex $tiles end 1]
        set macro_pairs 0
        set partners {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {[regexp {^in_(.+)$} $port -> field]} {
                set tile $west_tile
                set partner sample_in_$field
                set edge_x [$die xMin]
                set side 1
            } elseif {[regexp {^out_(valid|llr)(.*)$} $port -> field bit]} {
                set tile $east_tile
                set partner [expr {$field eq "valid" ? "llr_out_valid" : "llr_out_data$bit"}]
                set edge_x [$die xMax]
                set side 3
            } else {
                continue
            }
            lappend partners $partner
            set shape [master_pin $master $partner]
            if {$shape eq ""} {
                fault "port $port has no tile partner $partner"
                continue
            }
            incr macro_pairs
            lassign [$tile getLocation] tile_x tile_y
            lassign $shape layer x1 y1 x2 y2
            set placed [list $layer $x1 [expr {$y1 + $tile_y}] $x2 [expr {$y2 + $tile_y}]]
            set pin [port_pin $bterm]
            if {![same_band $pin $placed]} {
                fault "port $port ([show $pin]) against [$tile getName]/$partner ([show $placed])"
            }
            if {[lindex $pin $side] != $edge_x} {
                fault "port $port is not on its edge"
            }
        }
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[regexp {^(sample_in_(valid|type|data)|llr_out_(valid|data))} $name]
                    && [lsearch -exact $partners $name] < 0} {
                fault "tile pin $name has no macro port"
            }
        }
        puts "macro: $macro_pairs edge pins against the tiles"
    }
}

if {[llength $faults] > 0} {
    puts "PIN MATCH FAIL: [llength $faults] mismatches"
    exit 1
}
puts "PIN MATCH PASS"
