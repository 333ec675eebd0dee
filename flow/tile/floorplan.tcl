# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# OUTLINE
# The core holds the synthesized cells at 60%, with every flop counted as the
# scan flop that replaces it, in a tall 1:3 outline. Heights are whole
# multiples of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet again, so
# that a tile placed on that grid keeps its pins on the top's tracks.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# The outline was sized that way at RTL freeze and is fixed since. A later
# netlist must still start within a point of 60% in it, or the freeze's
# sizing no longer holds.
set margin 1.08
set die_width 48.600
set die_height 142.560
set utilization [expr {$cell_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
puts [format "outline: %d flops, cell area with scan %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $flop_count $cell_area $die_width $die_height [expr {100.0 * $utilization}]]
if {abs($utilization - 0.60) > 0.01} {
    error "starting utilization of [format %.1f [expr {100.0 * $utilization}]]% is more than a point from 60% in the fixed outline"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# ROUTING LAYERS
# M1 carries only the cells' own pins and rails. M5 is the tile's top layer.
set_routing_layers -signal M2-M5 -clock M2-M5

# PINS
# Chain pins lie at the offsets of the pin order file on M4, at the same
# height on both edges. The south pins sit on M3 every eighth track, west to
# east in the file's order, with clk on the track nearest the middle.
set pin_file [open $::env(PIN_ORDER)]
set south {}
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line ,] level edge slot layer offset pin
    if {$level ne $::env(DESIGN)} continue
    switch $edge {
        west {
            place_pin -pin_name $pin -layer $layer -location [list 0 $offset] -force_to_die_boundary
        }
        east {
            place_pin -pin_name $pin -layer $layer -location [list $die_width $offset] -force_to_die_boundary
        }
        south {
            lappend south $slot $pin
        }
    }
}
close $pin_file

set clock_slot [lindex $south [expr {[lsearch -exact $south clk] - 1}]]
set middle_track [expr {round(($die_width / 2 - 0.009) / 0.036)}]
foreach {slot pin} $south {
    set x [expr {0.009 + ($middle_track + 8 * ($slot - $clock_slot)) * 0.036}]
    place_pin -pin_name $pin -layer M3 -location [list $x 0] -force_to_die_boundary
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
# Rails on M1 and M2 under every row, joined to pairs of M5 straps that are
# also the tile's supply pins. The top reaches them from M6.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# CHECKPOINT
write_db 1_floorplan.odb
write_def 1_floorplan.def
write_abstract_lef -bloat_occupied_layers $::env(DESIGN).lef
report_design_area
