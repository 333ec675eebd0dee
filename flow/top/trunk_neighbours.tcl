foreach name {TECH_LEF CELL_LEFS TILE_LEF DEF} {
    if {![info exists env($name)] || ![file readable [lindex $env($name) 0]]} {
        puts "TRUNK NEIGHBOURS FAIL: $name is not given or not readable"
        exit 1
    }
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Straight segments of a routed net as {layer x0 y0 x1 y1}, from its wire's
# path points.
proc segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set result {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set layer ""
    while {1} {
        set step [$decoder next]
        if {$step == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last] && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
                lassign $last x0 y0
                lappend result [list $layer [expr {min($x, $x0)}] [expr {min($y, $y0)}] [expr {max($x, $x0)}] [expr {max($y, $y0)}]]
            }
            set last [list $x $y]
        }
    }
    return $result
}

# TRUNK NETS
# Routed length by layer of every net that a trunk buffer drives.
set trunk {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|half\d+(_repeat)?|quarter\d+|pair\d+)$} [$inst getName]]} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend trunk [[$term getNet] getName]
            }
        }
    }
}
set trunk [lsort -dictionary $trunk]
if {![llength $trunk]} {
    puts "TRUNK NEIGHBOURS FAIL: no trunk buffer in [file tail $env(DEF)]"
    exit 1
}
set runs {}
foreach name $trunk {
    set lengths {}
    foreach segment [segments [$block findNet $name]] {
        lassign $segment layer x0 y0 x1 y1
        dict incr lengths $layer [expr {$x1 - $x0 + $y1 - $y0}]
        if {$layer eq "M6" && $x1 - $x0 > 2 * $dbu} {
            lappend runs [list $name $x0 $y0 $x1]
        }
    }
    set text ""
    foreach layer $layers {
        if {[dict exists $lengths $layer]} {
            append text [format " %s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
        }
    }
    puts [format "%-24s routed%s" $name $text]
}

# NEIGHBOURS
# Other signal wires beside each trunk run on M6 (within 0.30 um) and under it
# on M4 or M2 (within 0.10 um), by length. M5 and M7 run across the trunk and
# are counted as crossings.
set beside [expr {round(0.30 * $dbu)}]
set under [expr {round(0.10 * $dbu)}]
set found {}
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $trunk [$net getName]] >= 0} {
        continue
    }
    foreach segment [segments $net] {
        lassign $segment layer x0 y0 x1 y1
        if {$layer ni {M2 M4 M5 M6 M7}} {
            continue
        }
        foreach run $runs {
            lassign $run name rx0 ry rx1
            set overlap [expr {min($rx1, $x1) - max($rx0, $x0)}]
            if {$layer eq "M6" && $y0 == $y1 && $overlap > 0 && $y0 != $ry && abs($y0 - $ry) <= $beside} {
                dict incr found "$name beside M6" $overlap
                dict lappend names $name [$net getName]
            } elseif {$layer in {M2 M4} && $y0 == $y1 && $overlap > 0 && abs($y0 - $ry) <= $under} {
                dict incr found "$name under $layer" $overlap
            } elseif {$layer in {M5 M7} && $x0 == $x1 && $overlap >= 0 && $y0 <= $ry && $y1 >= $ry} {
                dict incr found "$name across $layer" $dbu
            }
        }
    }
}
foreach key [lsort -dictionary [dict keys $found]] {
    set value [expr {[dict get $found $key] / double($dbu)}]
    if {[string match "* across *" $key]} {
        puts [format "%-32s %6.0f crossings" $key $value]
    } else {
        puts [format "%-32s %8.1f um" $key $value]
    }
}
foreach name [lsort -dictionary [dict keys $names]] {
    puts "$name beside M6: [lsort -unique [dict get $names $name]]"
}
puts "TRUNK NEIGHBOURS DONE"
