set folder [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "handoff"}]
set rows 5

# The channel under each instance (integration notes, section Placement in
# the array) and the strip beside the column on each side, which stands for
# the demux and the decoder, in um.
set channel [expr {[info exists env(CHANNEL)] ? $env(CHANNEL) : 8.64}]
set margin 4.32
set bottom_layer M2
set top_layer M7
set channel_layers {M2 M4 M6}

# Depth of the macro taken into each DRC window beyond the chip's wires, in um
set window_depth 0.5

proc stop {text} {
    puts "ARRAY COLUMN FAIL: $text"
    exit 1
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set start [clock milliseconds]

# INPUTS
foreach name {TECH_LEF PLATFORM FLOW_HOOKS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        stop "$name is not given"
    }
}
set tracks_file $env(PLATFORM)/openRoad/make_tracks.tcl
foreach file [list $env(TECH_LEF) $tracks_file [file join $folder mlse_top.lef]] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
source $env(FLOW_HOOKS)/route.tcl

# ABSTRACT
read_lef $env(TECH_LEF)
read_lef [file join $folder mlse_top.lef]
set db [ord::get_db]
set tech [ord::get_db_tech]
set master [$db findMaster mlse_top]
if {$master eq "NULL"} {
    stop "mlse_top.lef holds no mlse_top"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Signal pins of the abstract by the edge that they lie on, as
# {name layer x1 y1 x2 y2}
set edges {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } else {
        stop "pin [$mterm getName] lies on no west, east or south edge"
    }
    dict lappend edges $edge [list [$mterm getName] [[$box getTechLayer] getName] \
                                  [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach edge {west east south} {
    if {![dict exists $edges $edge]} {
        stop "the abstract has no pin on its $edge edge"
    }
}
set south_pins [lsort -integer -index 2 [dict get $edges south]]

# COLUMN
# Rows are numbered from the north, as in the placed trial, and channel k lies
# under row k. On the macro's corner grid of 0.432 x 2.16 um every macro pin
# stays on a track of the column.
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip mlse_column]
set pitch [expr {$height + round($channel * $dbu)}]
set gap [expr {$pitch - $height}]
set west [expr {round($margin * $dbu)}]
set die_width [expr {2 * $west + $width}]
set die_height [expr {$rows * $pitch}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
if {$pitch % round(2.16 * $dbu) != 0 || $west % round(0.432 * $dbu) != 0} {
    puts "note: the macro corners leave the 0.432 x 2.16 um grid, so some pins lie off the column's tracks"
}

set instances {}
for {set row 0} {$row < $rows} {incr row} {
    set inst [odb::dbInst_create $block $master row_$row]
    $inst setOrient R0
    $inst setLocation $west [expr {($rows - 1 - $row) * $pitch + $gap}]
    $inst setPlacementStatus FIRM
    lappend instances $inst
}
puts "column: $rows rows of mlse_top, [um $die_width] x [um $die_height] um, pitch [um $pitch] um, channel [um $gap] um, margins [um $west] um"

source $tracks_file

# CHIP NETS
# One net and one pin of the column for each signal pin of each instance.
proc chip_net {inst pin} {
    set name "[$inst getName]/$pin"
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    odb::dbBTerm_create $net $name
    [$inst findITerm $pin] connect $net
    return $net
}

proc place {net layer x y length thickness} {
    place_pin -pin_name [$net getName] -layer $layer -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -pin_size [list [expr {$length / double($::dbu)}] [expr {$thickness / double($::dbu)}]]
}

# STRAIGHT BUSES
# Each west and east pin of an instance faces a pin of the column on the same
# layer at the same height.
set bus_nets {}
set bus_spans {}
foreach inst $instances {
    lassign [$inst getLocation] x y
    foreach edge {west east} {
        set low ""
        set high ""
        foreach pin [dict get $edges $edge] {
            lassign $pin name layer x1 y1 x2 y2
            set net [chip_net $inst $name]
            set length [expr {$x2 - $x1}]
            set edge_x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
            place $net $layer $edge_x [expr {$y + ($y1 + $y2) / 2}] $length [expr {$y2 - $y1}]
            dict set bus_nets $net [list $layer $edge]
            set low [expr {$low eq "" ? $y + $y1 : min($low, $y + $y1)}]
            set high [expr {$high eq "" ? $y + $y2 : max($high, $y + $y2)}]
        }
        dict set bus_spans "[$inst getName] $edge" [list $low $high]
    }
}

# CHANNEL PINS
# The south nets of an instance leave the column on its west edge, on the
# tracks of M2, M4 and M6 nearest the middle of the channel under it. In a
# narrow channel these reach past it, beside the macros, so that the channel
# itself and not the pins decides whether the column routes.
set tracks {}
foreach name $channel_layers {
    set layer [$tech findLayer $name]
    foreach track [[$block findTrackGrid $layer] getGridY] {
        lappend tracks [list $track $name [$layer getWidth]]
    }
}
set pin_length [expr {round(0.1 * $dbu)}]
set channel_nets {}
foreach inst $instances {
    lassign [$inst getLocation] x y
    set middle [expr {$y - $gap / 2.0}]
    set nearest [lsort -real -index 0 [lmap track $tracks {list [expr {abs([lindex $track 0] - $middle)}] {*}$track}]]
    set chosen [lsort -integer -decreasing -index 1 [lrange $nearest 0 [llength $south_pins]-1]]
    set nets {}
    foreach pin $south_pins track $chosen {
        lassign $track distance track_y layer thickness
        set net [chip_net $inst [lindex $pin 0]]
        place $net $layer [expr {$pin_length / 2}] $track_y $pin_length $thickness
        lappend nets $net
    }
    lappend channel_nets $nets
}
puts "nets: [dict size $bus_nets] on straight buses, [llength [join $channel_nets]] south nets through $rows channels, [llength [$block getBTerms]] pins"

# ROUTING
file delete -force column_congestion.rpt column_route_drc.rpt
set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file column.guide -congestion_report_file column_congestion.rpt -verbose {*}$::tool_options(global_route)
detailed_route -output_drc column_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
write_db column.odb
write_def column.def

# ROUTER RESULTS
# The column passes on the router's own verdicts alone: global routing stops
# on overflow, and the detailed router and the wiring check count what is left.
set overflow [report_markers column_congestion.rpt]
set violations [report_markers column_route_drc.rpt]
set opens [open_nets]
puts "router: overflow in $overflow gcells, $violations violations, $opens wiring faults"

# WIRES
# Each wire as segments {layer x1 y1 x2 y2}, with its via count.
proc segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set result {}
    set vias 0
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [lindex $last 0] eq $layer && [lrange $last 1 2] ne $point} {
                lassign [lrange $last 1 2] x1 y1
                lassign $point x2 y2
                lappend result [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            }
            set last [list $layer {*}$point]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
            if {$last ne ""} {
                set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
            }
        }
    }
    $decoder -delete
    return [list $result $vias]
}

set layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set chip_layers [lrange $layers [lsearch $layers $bottom_layer] [lsearch $layers $top_layer]]
set wires {}
set lengths {}
foreach net [$block getNets] {
    set decoded [segments [$net getWire]]
    dict set wires $net $decoded
    foreach piece [lindex $decoded 0] {
        lassign $piece layer x1 y1 x2 y2
        dict incr lengths $layer [expr {$x2 - $x1 + $y2 - $y1}]
    }
}
puts "wire: [join [lmap layer $layers {format "%s %.0f um" $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0}]}] {, }]"
set stray [lmap layer [dict keys $lengths] {expr {$layer in $chip_layers ? [continue] : $layer}}]

# Straight buses: one wire on the pin's layer from the column's edge to the
# macro, with no via.
set straight 0
dict for {net entry} $bus_nets {
    lassign $entry layer edge
    lassign [dict get $wires $net] pieces vias
    if {$vias == 0 && [llength $pieces] == 1 && [lindex $pieces 0 0] eq $layer && [lindex $pieces 0 2] == [lindex $pieces 0 4]} {
        incr straight
    } else {
        puts "bus net [$net getName] is not one straight $layer wire: [llength $pieces] segments, $vias vias"
    }
}
puts "straight buses: $straight of [dict size $bus_nets] nets are one wire on their pin's layer"

# TRACK USE
# Counted in each channel where every south net of the instance above runs
# side by side: under the macro, half way from its west edge to its westmost
# south pin.
set cut [expr {$west + [lindex $south_pins 0 2] / 2}]
puts [format "%-8s %-6s %6s %6s %6s" channel layer wires tracks use]
set longest 0
set longest_net ""
foreach inst $instances nets $channel_nets {
    lassign [$inst getLocation] x y
    set low [expr {$y - $gap}]
    set use {}
    foreach net $nets {
        foreach piece [lindex [dict get $wires $net] 0] {
            lassign $piece layer x1 y1 x2 y2
            if {$y1 == $y2 && $x1 < $cut && $x2 > $cut && $y1 > $low && $y1 < $y} {
                dict incr use $layer
            }
        }
        set length [[$net getWire] getLength]
        if {$length > $longest} {
            set longest $length
            set longest_net [$net getName]
        }
    }
    set total 0
    set capacity 0
    foreach layer $chip_layers {
        set layer_object [$tech findLayer $layer]
        if {[$layer_object getDirection] ne "HORIZONTAL"} {
            continue
        }
        set count [expr {[dict exists $use $layer] ? [dict get $use $layer] : 0}]
        set available [llength [lmap track [[$block findTrackGrid $layer_object] getGridY] {
            expr {$track > $low && $track < $y ? 1 : [continue]}
        }]]
        incr total $count
        incr capacity $available
        puts [format "%-8s %-6s %6d %6d %5.1f%%" [$inst getName] $layer $count $available [expr {100.0 * $count / max($available, 1)}]]
    }
    puts [format "%-8s %-6s %6d %6d %5.1f%%" [$inst getName] all $total $capacity [expr {100.0 * $total / max($capacity, 1)}]]
}
puts "cut at x [um $cut] um; longest south net: $longest_net, [um $longest] um of wire"

# DRC WINDOWS
# The chip's wires with a strip of each macro beside them: every channel over
# the whole width, and the ends of each bus.
set depth [expr {round($window_depth * $dbu)}]
set stream [open column_windows.txt w]
foreach inst $instances {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    puts $stream "outline $name $x $y [expr {$x + $width}] [expr {$y + $height}]"
    puts $stream "window channel_$name 0 [expr {max($y - $gap - $depth, 0)}] $die_width [expr {$y + $depth}]"
    lassign [dict get $bus_spans "$name west"] low high
    puts $stream "window west_$name 0 [expr {$low - $depth}] [expr {$west + $depth}] [expr {$high + $depth}]"
    lassign [dict get $bus_spans "$name east"] low high
    puts $stream "window east_$name [expr {$west + $width - $depth}] [expr {$low - $depth}] $die_width [expr {$high + $depth}]"
}
puts $stream "dbu $dbu"
close $stream

if {[llength $stray] > 0} {
    stop "the router left wire on [join $stray {, }], outside $bottom_layer to $top_layer"
}
if {$overflow > 0 || $violations > 0 || $opens > 0} {
    stop "the router leaves $overflow overflowing gcells, $violations violations and $opens wiring faults"
}
puts [format "run time: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "ARRAY COLUMN PASS: $rows instances routed from the hand-off folder, [llength [$block getNets]] nets, channel [um $gap] um"
