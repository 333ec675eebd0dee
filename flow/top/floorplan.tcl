# LIBRARIES
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
foreach lib $env(LIBS_SS) {
    read_liberty $lib
}
if {[info exists env(TILE_LIB_SS)] && [file exists $env(TILE_LIB_SS)]} {
    read_liberty $env(TILE_LIB_SS)
}

# NETLIST
read_verilog $env(NETLIST)
link_design mlse_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {int(ceil($value / double($grid) - 1e-9)) * $grid}]
}

# TILES
# Tiles stand west to east in the order of their index in gen_tile.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        if {![regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "tile instance [$inst getName] has no gen_tile index"
        }
        lappend tiles [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count < 12 || $tile_count > 16} {
    error "the netlist holds $tile_count tiles, and 12 to 16 are allowed"
}
set tile_master [[ord::get_db] findMaster mlse_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# OUTLINE
# Tile corners sit on a grid of 0.432 um by 2.16 um, the least common multiple
# of the site, the row and the M3, M4 and M5 track pitches, so every tile pin
# lands on a top-level track and every tile copy sees the same tracks.
# Nothing is placed in a channel, and each tile keeps its own cells 1.08 um
# inside its outline, so a 1.08 um channel is enough for the chains to cross
# straight. The end margins carry the chain wires between the edge pins and
# the end stages in the strip, and the strip's height is set by the LLR nets
# that cross it at the east end.
set grid_x [um 0.432]
set grid_y [um 2.160]
set strip_height [um 10.800]
set west_margin [um 8.208]
set east_margin [um 8.424]
set north_margin $grid_y
set channel [um 1.080]
set tile_pitch [expr {$tile_width + $channel}]
set die_width [expr {$west_margin + ($tile_count - 1) * $tile_pitch + $tile_width + $east_margin}]
set die_height [expr {$strip_height + $tile_height + $north_margin}]
foreach {name value grid} [list "tile pitch" $tile_pitch $grid_x "west margin" $west_margin $grid_x \
                               "die width" $die_width $grid_x "strip" $strip_height $grid_y \
                               "die height" $die_height $grid_y] {
    if {$value % $grid != 0} {
        error "$name of [expr {$value / double($dbu)}] um is off the tile-corner grid"
    }
}
if {$channel > [um 10.0]} {
    error "channel of [expr {$channel / double($dbu)}] um is over 10 um"
}

# The core starts one row pair inside the south and north edges. Rails on the
# die edge would stick out by half their width, and the grid's straps and vias
# would follow them past the outline.
set core_inset 0.540
set outline [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set core [list 0 $core_inset [lindex $outline 2] [expr {[lindex $outline 3] - $core_inset}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $env(PLATFORM)/openRoad/make_tracks.tcl

# CONTROL STRIP
# Rows are kept only in the strip under the tiles, so no top cell can reach a
# channel or the margins beside the pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] + $row_height > $strip_height} {
        odb::dbRow_destroy $row
    }
}

# TILE ROW
set x $west_margin
foreach entry $tiles {
    set inst [lindex $entry 1]
    $inst setOrient R0
    $inst setLocation $x $strip_height
    $inst setPlacementStatus FIRM
    set x [expr {$x + $tile_pitch}]
}

# KEEP-OUTS
# Hard blockages over the channels and both margins above the strip.
set tile_top [expr {$strip_height + $tile_height}]
odb::dbBlockage_create $block 0 $strip_height $west_margin $die_height
for {set i 0} {$i < $tile_count - 1} {incr i} {
    set east_edge [expr {$west_margin + $i * $tile_pitch + $tile_width}]
    odb::dbBlockage_create $block $east_edge $strip_height [expr {$east_edge + $channel}] $die_height
}
set last_edge [expr {$west_margin + ($tile_count - 1) * $tile_pitch + $tile_width}]
odb::dbBlockage_create $block $last_edge $strip_height $die_width $die_height
odb::dbBlockage_create $block $west_margin $tile_top $last_edge $die_height

# SCAN FLOPS
# The tile's swap script serves here too: every flop becomes the kit's scan flop.
source [file dirname [info script]]/../tile/scan_swap.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# CHAIN PINS
# Each macro chain pin copies the height, layer and width of its partner pin on
# the first tile (west) or the last tile (east).
proc pin_box {inst pin_name} {
    set mterm [[$inst getMaster] findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "mlse_tile has no pin $pin_name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lassign [$inst getLocation] x y
    return [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

proc place_edge_pin {port inst partner edge} {
    lassign [pin_box $inst $partner] layer x1 y1 x2 y2
    set depth [expr {$x2 - $x1}]
    set middle [expr {($y1 + $y2) / 2.0}]
    if {$edge eq "west"} {
        set x [expr {$depth / 2.0}]
    } else {
        set x [expr {$::die_width - $depth / 2.0}]
    }
    place_pin -pin_name $port -layer $layer \
        -location [list [expr {$x / $::dbu}] [expr {$middle / $::dbu}]] \
        -pin_size [list [expr {$depth / double($::dbu)}] [expr {($y2 - $y1) / double($::dbu)}]]
}

set first_tile [lindex $tiles 0 1]
set last_tile [lindex $tiles end 1]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^in_(valid|type|data\[\d+\])$} $port -> field]} {
        place_edge_pin $port $first_tile sample_in_$field west
    } elseif {[regexp {^out_valid$} $port]} {
        place_edge_pin $port $last_tile llr_out_valid east
    } elseif {[regexp {^out_llr(\[\d+\])$} $port -> bit]} {
        place_edge_pin $port $last_tile llr_out_data$bit east
    }
}

# SOUTH PINS
# A tile's scan ports sit under its own scan pins. clk takes the M3 track
# nearest the middle of the edge, and the other control pins stand beside it.
proc place_south_pin {port x} {
    set track [expr {round(($x / double($::dbu) - 0.009) / 0.036)}]
    place_pin -pin_name $port -layer M3 -location [list [expr {0.009 + 0.036 * $track}] 0.150] -pin_size {0.018 0.300}
}

foreach entry $tiles {
    lassign $entry index inst
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $index + $chain}]
        foreach direction {in out} {
            lassign [pin_box $inst scan_${direction}\[$chain\]] layer x1
            place_south_pin scan_${direction}\[$bit\] [expr {$x1 + [um 0.009]}]
        }
    }
}
set middle [expr {$die_width / 2}]
set step [um 1.440]
place_south_pin clk $middle
set top_chain [expr {4 * $tile_count}]
set offset 1
foreach port [list rst_n scan_en err_overrun scan_in\[$top_chain\] scan_out\[$top_chain\]] {
    set side [expr {$offset % 2 ? -1 : 1}]
    place_south_pin $port [expr {$middle + $side * (($offset + 1) / 2) * $step}]
    incr offset
}

# CHECKS
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
puts [format "floorplan: %d tiles, die %.3f x %.3f um, channel %.3f um, strip %.3f um" $tile_count \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] \
    [expr {$channel / double($dbu)}] [expr {$strip_height / double($dbu)}]]

write_db $env(OUT)/1_floorplan.odb
write_def $env(OUT)/1_floorplan.def
