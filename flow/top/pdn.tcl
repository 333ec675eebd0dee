read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_db $env(OUT)/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP RAILS AND MESH
# M1 and M2 rails feed the strip's cells and reach M6 through M5 straps. The
# M6 and M7 mesh crosses the tiles, and the M8 and M9 mesh carries power only,
# with the macro's supply pins on its M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
# Offsets count from the core's south edge. The horizontal M6 and M8 offsets
# take off the core's 0.54 um inset, which keeps both meshes at 1.35 um and
# 2.00 um above the die's south edge.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 0.81
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 1.35
# M8 straps of 1.0 um and more need a 1.0 um gap wherever they run side by
# side for 1.8 um or more, so each rail takes 1.70 um with 1.00 um gaps.
add_pdn_stripe -grid top -layer M8 -width 1.70 -spacing 1.00 -pitch 5.40 -offset 1.46
add_pdn_stripe -grid top -layer M9 -width 1.60 -spacing 2.40 -pitch 8.00 -offset 2.00

# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch, since
# the default arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE STRAPS
# Over each tile the M6 mesh is twice as dense as the top's, so that every
# M5 strap of the tile meets a strap of its own rail every 2.7 um. The pairs
# are centred on the tile's middle, where sign-off's drop analysis feeds the
# whole tile's current, so that neither rail's nearest strap lies farther
# from that point than the other's. The halo covers the channels, so that the
# top's M6 leaves no stub there whose via to M7 would crowd the tile's own.
define_pdn_grid -macro -cells mlse_tile -name tiles -voltage_domains CORE -halo {0.54 0 0.54 0}
add_pdn_stripe -grid tiles -layer M6 -width 0.544 -spacing 0.806 -pitch 2.70 -offset 0.405 -nets {VDD VSS}
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# The grid generator also pins the ends of lower straps and rails that meet
# the die edge. Those pins are removed so that the supply pins are only the
# M9 straps, where the chip's bumps land.
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach strap $straps {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$strap
            $bpin setPlacementStatus FIRM
        }
    }
}

# FEED POINTS
# Each bump is modelled as its 16 um pad on the M9 straps. VDD bumps stand on
# a 50 um grid and VSS bumps on the same grid shifted by 25 um in x and y, so
# each rail has a bump every 50 um. The bumps are centred on the outline with
# every pad inside it. Sign-off feeds every net at the points on its own
# straps under each of its pads.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pad 16.0
set bump_pitch 50.0
set half_pitch [expr {$bump_pitch / 2.0}]

proc first_bump {extent} {
    set count [expr {int(floor(($extent - $::pad) / $::half_pitch)) + 1}]
    return [expr {floor(($extent - ($count - 1) * $::half_pitch) / 2.0)}]
}

set first_x [first_bump $die_width]
set first_y [first_bump $die_height]

proc strap_boxes {net_name} {
    set boxes {}
    set net [$::block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set toml [open $env(BUMPS) w]
puts $toml "# Written by flow/top/pdn.tcl from the M9 straps of the top's grid."
puts $toml "\[power\]"
foreach {net shift} {VDD 0.0 VSS 1.0} {
    set points {}
    set boxes [strap_boxes $net]
    set start_x [expr {$first_x + $shift * $half_pitch}]
    set start_y [expr {$first_y + $shift * $half_pitch}]
    for {set cx $start_x} {$cx + $pad / 2.0 <= $die_width} {set cx [expr {$cx + $bump_pitch}]} {
        for {set cy $start_y} {$cy + $pad / 2.0 <= $die_height} {set cy [expr {$cy + $bump_pitch}]} {
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                set x [expr {($x1 + $x2) / 2.0 / $dbu}]
                if {abs($x - $cx) > $pad / 2.0} {
                    continue
                }
                foreach dy {-6.0 -2.0 2.0 6.0} {
                    set y [expr {$cy + $dy}]
                    if {$y * $dbu >= $y1 && $y * $dbu <= $y2} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no M9 strap of $net lies under a bump"
    }
    puts $toml "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $toml

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $env(OUT)/2_pdn.odb
write_def $env(OUT)/2_pdn.def
