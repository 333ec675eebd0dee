# DESIGN
# A scratch session on the routed 1.5 macro, read from its DEF. Only the
# nets that the change table touches are routed here. The final layout is
# the 1.5 DEF with these nets' new wiring spliced in.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(START)
set block [ord::get_db_block]

# CHANGE TABLE
# One row a connection: a spare's pin or a functional pin onto a net of the
# 1.5 macro or a new one. A pin leaves the net it was on, and that net
# (a spare group's tie net, or the functional net) is routed again too.
set stream [open $env(TABLE)]
gets $stream header
if {$header ne "instance\tpin\tnet\tsignal"} {
    error "$env(TABLE): header is '$header'"
}
set touched {}
set used_spares {}
set rows 0
while {[gets $stream line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line "\t"] inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "table row $line: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "table row $line: $inst_name has no pin $pin_name"
    }
    if {[string match spare_* $inst_name] && $inst_name ni $used_spares} {
        lappend used_spares $inst_name
        $inst setDoNotTouch 0
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "table row $line: $net_name is not a net of the start, and new nets are named eco_*"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched [$old getName]
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched $net_name
    incr rows
}
close $stream
set touched [lsort -unique $touched]
puts "table: $rows connections, [llength $used_spares] spares used: [join $used_spares { }]"
puts "touched nets: [llength $touched]: [join $touched { }]"
set stream [open $env(OUT)/touched_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

# Every net of the change has exactly one driver.
foreach name $touched {
    set drivers 0
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the change"
    }
}

# HELD NETS
# The router moves the wires of neighbouring nets, the clock trunk's too, if
# they are ordinary nets, and keeps still only special ones. Every routed net
# that the change does not touch is therefore made special, with its shapes
# copied as special wires, so that the new wires route round it.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ROUTING
# M2 to M4 were enough in the trial, which also tried M2 to M5. Every other
# layer is held.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $env(OUT)/route_drc.rpt -verbose 1

# ROUTED NETS
foreach name $touched {
    set net [$block findNet $name]
    set length 0
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "net $name: no wire"
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
            dict incr layers $via
        } else {
            dict incr layers [[$shape getTechLayer] getName]
        }
    }
    puts "net $name: [llength [$net getITerms]] pins, shapes by layer: $layers"
}
write_def $env(OUT)/route.def
