set faults {}
set level $env(LEVEL)
set stage $env(STAGE)

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# TARGETS
# Utilization at the floorplan and the outline have their own check.
set chains_per_tile 4
set top_layer [dict get {tile M5 top M7} $level]
set channel_limit 10.0
set end_margin_least 8.208

# LAYOUT
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
if {$level eq "top"} {
    read_lef $env(TILE_LEF)
}
read_def $env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# INSTANCES
set tiles {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend tiles $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# ROUTING LAYERS IN THE FLOW
# Every set_routing_layers in the level's scripts stops at its top layer.
set settings 0
foreach script $env(FLOW_SCRIPTS) {
    set stream [open $script]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> options]} {
            incr settings
            foreach {option range} $options {
                set highest [lindex [split $range -] end]
                if {[layer_number $highest] > [layer_number $top_layer]} {
                    fault "$script routes $option up to $highest, above $top_layer"
                }
            }
        }
    }
    close $stream
}
if {$settings == 0} {
    fault "no set_routing_layers in $env(FLOW_SCRIPTS)"
}

# ROUTING LAYERS IN THE LAYOUT
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$level eq "top" && $layer ne "M9"} {
                    fault "supply pin [$bterm getName] is on $layer, not M9"
                }
            } elseif {[layer_number $layer] > [layer_number $top_layer]} {
                fault "pin [$bterm getName] is on $layer, above $top_layer"
            }
        }
    }
}
# PIN SIDES
proc side {bterm} {
    set box [$bterm getBBox]
    if {[$box xMin] == [$::die xMin]} {
        return west
    } elseif {[$box xMax] == [$::die xMax]} {
        return east
    } elseif {[$box yMin] == [$::die yMin]} {
        return south
    } elseif {[$box yMax] == [$::die yMax]} {
        return north
    }
    return inside
}

if {$level eq "tile"} {
    set sides {{^(sample|llr)_in_} west {^(sample|llr)_out_} east {.} south}
} else {
    set sides {{^in_} west {^out_} east {.} south}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern wanted} $sides {
        if {[regexp $pattern $name]} break
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fault "pin $name is not placed"
    } elseif {[side $bterm] ne $wanted} {
        fault "pin $name is on the [side $bterm] side, not $wanted"
    }
}
set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
    fault "no clk port"
} else {
    set middle [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($middle - $centre) > 0.5 * $dbu} {
        fault "clk is [microns [expr {abs($middle - $centre)}]] um from the middle of the south edge"
    }
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area == 0} {
    fault "the layout has no rows"
    set row_area 1.0
}
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization: %.1f%% of the rows" [expr {100 * $utilization}]]

# TILE ROW AND KEEP-OUTS
if {$level eq "top"} {
    if {[llength $tiles] < 12 || [llength $tiles] > 16} {
        fault "[llength $tiles] tiles, and 12 to 16 are allowed"
    }
    set row {}
    foreach inst $tiles {
        if {[$inst getOrient] ne "R0"} {
            fault "tile [$inst getName] is in [$inst getOrient], not R0"
        }
        lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lsort -integer -index 0 $row]
    set bottom [[[lindex $row 0 1] getBBox] yMin]
    set channels {}
    set previous ""
    foreach entry $row {
        set box [[lindex $entry 1] getBBox]
        if {[$box yMin] != $bottom} {
            fault "tile [[lindex $entry 1] getName] is not in the row"
        }
        if {$previous ne ""} {
            set gap [expr {[$box xMin] - [$previous xMax]}]
            if {$gap <= 0 || $gap > $channel_limit * $dbu} {
                fault "channel of [microns $gap] um west of [[lindex $entry 1] getName]"
            }
            lappend channels [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
        }
        set previous $box
    }
    if {[llength $channels] > 0} {
        puts "channels: [llength $channels], [microns [expr {[lindex $channels 0 2] - [lindex $channels 0 0]}]] um wide"
    }

    # Every tile corner lies on the 0.432 x 2.16 um grid and the pitch is the
    # same along the row, so every tile copy sees the same tracks. The end
    # margins hold the chain wires between the edge pins and the end stages.
    set grid_x [expr {round(0.432 * $dbu)}]
    set grid_y [expr {round(2.160 * $dbu)}]
    set pitches {}
    set previous_x ""
    foreach entry $row {
        set box [[lindex $entry 1] getBBox]
        if {([$box xMin] - [$die xMin]) % $grid_x != 0 || ([$box yMin] - [$die yMin]) % $grid_y != 0} {
            fault "tile [[lindex $entry 1] getName] has its corner off the grid at ([microns [$box xMin]], [microns [$box yMin]])"
        }
        if {$previous_x ne ""} {
            lappend pitches [expr {[$box xMin] - $previous_x}]
        }
        set previous_x [$box xMin]
    }
    if {[llength [lsort -unique $pitches]] > 1} {
        fault "tile pitch varies along the row: [lmap pitch [lsort -unique $pitches] {microns $pitch}] um"
    } elseif {[llength $pitches] > 0} {
        puts "tile pitch: [microns [lindex $pitches 0]] um"
    }
    if {[$die dx] % $grid_x != 0 || [$die dy] % $grid_y != 0} {
        fault "outline of [microns [$die dx]] x [microns [$die dy]] um is off the grid"
    }
    set west_margin [expr {[[[lindex $row 0 1] getBBox] xMin] - [$die xMin]}]
    set east_margin [expr {[$die xMax] - [[[lindex $row end 1] getBBox] xMax]}]
    puts "end margins: [microns $west_margin] um west, [microns $east_margin] um east"
    foreach {side margin} [list west $west_margin east $east_margin] {
        if {$margin < round($end_margin_least * $dbu)} {
            fault "$side margin of [microns $margin] um is under $end_margin_least um"
        }
    }

    # Each channel is covered by a placement blockage and holds no cell, and
    # every cell of the top lies in the strip under the row.
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "no placement blockage covers the channel at x [microns $x1] um"
        }
    }
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box yMax] > $bottom} {
            fault "cell [$inst getName] lies above the strip at ([microns [$box xMin]], [microns [$box yMin]])"
        }
    }
}

# SCAN CHAINS
# Chains are stitched after global placement, so a floorplan is only held to
# having scan flops throughout. A chain runs from a scan_in port through the SI pins of scan flops, and at
# the top through a tile's own chain, to the scan_out port of the same index.
# Buffers and inverters between stages are followed.
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The next stages that a net reaches, through at most sixteen repeaters, since
# timing repair strings several on a long chain hop.
proc next_stages {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
            lappend found [list tile $inst $chain]
        } elseif {[is_repeater $master] && $depth < 16 && [output_net $inst] ne "NULL"} {
            lappend found {*}[next_stages [output_net $inst] [expr {$depth + 1}]]
        }
    }
    return $found
}

if {$stage eq "floorplan"} {
    set scan_ports {}
} else {
    set scan_ports [$block getBTerms]
}
set chained {}
set chain_count 0
set chain_lengths {}
foreach bterm $scan_ports {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chain_count
    set net [$bterm getNet]
    set length 0
    set end ""
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        set stages [next_stages $net 0]
        if {[llength $stages] != 1} {
            puts "chain $index has [llength $stages] next stages after $length flops, at net [$net getName]"
            break
        }
        lassign [lindex $stages 0] kind thing chain
        if {$kind eq "port"} {
            set end $thing
            break
        } elseif {$kind eq "flop"} {
            if {[string match spare_* [$thing getName]]} {
                fault "chain $index passes spare flop [$thing getName]"
            }
            if {[dict exists $chained [$thing getName]]} {
                fault "chain $index passes [$thing getName] twice"
                break
            }
            dict set chained [$thing getName] $index
            incr length
            set net [output_net $thing]
        } else {
            set net [[$thing findITerm scan_out\[$chain\]] getNet]
            set length [expr {$length + 1}]
        }
    }
    if {$end eq ""} {
        fault "chain from scan_in\[$index\] reaches no scan_out port"
    } elseif {$end ne "scan_out\[$index\]"} {
        fault "chain from scan_in\[$index\] ends at $end"
    } elseif {$length == 0} {
        fault "chain $index holds no flop"
    }
    lappend chain_lengths $length
}
set wanted_chains [expr {$level eq "tile" ? $chains_per_tile : $chains_per_tile * [llength $tiles] + 1}]
puts "scan: $chain_count chains, lengths $chain_lengths"
if {$stage ne "floorplan" && $chain_count != $wanted_chains} {
    fault "$chain_count scan chains, and $wanted_chains are planned"
}
# Spares (spare_*) stand on no chain until a metal change uses one.
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} continue
    if {$stage ne "floorplan" && [is_scan_flop [$inst getMaster]] && ![dict exists $chained [$inst getName]]} {
        fault "scan flop [$inst getName] is on no chain"
    }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fault "flop [$inst getName] is no scan flop"
    }
}

if {[llength $faults] > 0} {
    puts "FLOORPLAN FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN PASS"
