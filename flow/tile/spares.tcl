source [file dirname [info script]]/../spares.tcl

# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 1_floorplan.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FUNCTIONAL AREA
# The cap and the utilization count every functional cell of the netlist,
# with each flop already the scan flop, as the floorplan's outline line does.
# Taps are not counted, as there.
set functional_area 0.0
foreach inst [functional_insts $block] {
    set functional_area [expr {$functional_area + [master_area [$inst getMaster]]}]
}

# GLOBAL PLACEMENT
# The flow's global placement runs here, and the design keeps it. The groups
# are then fixed off the forward recursion where it actually stands. A second
# placement round fixed groups put the recursion elsewhere each time (17 um
# west, over three groups), and holding it to its first footprint by a region
# cost 10% of routed wire.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}
global_placement -timing_driven -density 0.68

# FORWARD RECURSION FOOTPRINT
set bin [expr {5 * $dbu}]
set forward [unit_members $block u_forward_acs]
set forward_area 0.0
foreach inst $forward {
    set forward_area [expr {$forward_area + [master_area [$inst getMaster]]}]
}
set bins [footprint_bins $block $forward $bin]
set footprint_area 0.0
dict for {key value} $bins {
    lassign [split $key ,] column row
    set x1 [expr {[$core xMin] + $column * $bin}]
    set y1 [expr {[$core yMin] + $row * $bin}]
    set x2 [expr {min($x1 + $bin, [$core xMax])}]
    set y2 [expr {min($y1 + $bin, [$core yMax])}]
    set footprint_area [expr {$footprint_area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
}
puts [format "spares: u_forward_acs has %d cells of %.1f um2 (%d by name), footprint %d bins of 5 um, %.1f um2" \
    [llength $forward] $forward_area [llength [lsearch -all -glob [lmap inst $forward {$inst getName}] u_forward_acs*]] \
    [dict size $bins] $footprint_area]
puts "spares: footprint bins (column,row from the core's lower left): [lsort -dictionary [dict keys $bins]]"

# KEEP-OUT
# Sites stay one bin clear of the footprint. Legalization and repair move the
# recursion's edge by a few um, and the routed footprint is the one judged: a
# group set down on the edge of the first footprint ended inside the routed one.
set keepout $bins
dict for {key value} $bins {
    lassign [split $key ,] column row
    foreach step_x {-1 0 1} {
        foreach step_y {-1 0 1} {
            dict set keepout [expr {$column + $step_x}],[expr {$row + $step_y}] 1
        }
    }
}
set avoid $keepout

set outside {}
set forward_names {}
foreach inst $forward {
    dict set forward_names [$inst getName] 1
}
foreach inst [functional_insts $block] {
    if {![dict exists $forward_names [$inst getName]]} {
        lappend outside $inst
    }
}
set outside_cells [cell_points $outside]

# The place stage puts a buffer at every switching port after this stage, so
# each signal pin stands for the cell that will serve it.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend outside_cells [list "pin [$bterm getName]" [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GRID
# Group centres form a staggered grid whose Manhattan circles of the design
# radius tile the core: rows one radius apart, two radii between centres in a
# row, alternate rows shifted by one radius. Centres beyond the core are drawn
# in to the nearest point where a whole group fits.
set radius [expr {16 * $dbu}]
lassign [spare_group_reach $block] reach_x reach_y
set low_x [expr {[$core xMin] + $reach_x}]
set high_x [expr {[$core xMax] - $reach_x}]
set low_y [expr {[$core yMin] + $reach_y}]
set high_y [expr {[$core yMax] - $reach_y}]
set sites {}
for {set row 0} {[$core yMin] + ($row - 1) * $radius < [$core yMax]} {incr row} {
    set y [expr {min($high_y, max($low_y, [$core yMin] + $row * $radius))}]
    for {set x [expr {[$core xMin] + ($row % 2) * $radius}]} {$x - $radius < [$core xMax]} {incr x [expr {2 * $radius}]} {
        set site [list [expr {min($high_x, max($low_x, $x))}] $y]
        if {$site ni $sites} {
            lappend sites $site
        }
    }
}
puts "spares: grid of [llength $sites] sites at a design radius of [expr {$radius / $dbu}] um"

proc site_in_footprint {site} {
    lassign $site x y
    return [box_in_footprint $::block $::avoid $::bin [expr {$x - $::reach_x}] [expr {$y - $::reach_y}] \
                [expr {$x + $::reach_x}] [expr {$y + $::reach_y}]]
}

# Where a site on the footprint goes: the nearest point within 20 um, off
# the footprint and inside the core, from which every cell that it serves is
# within the design radius, or else the point that serves them best.
proc free_site_off {site served} {
    lassign $site x y
    set step [expr {$::dbu / 2}]
    set reach [expr {20 * $::dbu}]
    set best {}
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
        set candidate_y [expr {$y + $dy}]
        if {$candidate_y < $::low_y || $candidate_y > $::high_y} continue
        set span [expr {$reach - abs($dy)}]
        for {set dx -$span} {$dx <= $span} {incr dx $step} {
            set candidate_x [expr {$x + $dx}]
            if {$candidate_x < $::low_x || $candidate_x > $::high_x} continue
            if {[site_in_footprint [list $candidate_x $candidate_y]]} continue
            set worst 0
            set bound [expr {$best eq "" ? 1e12 : max([lindex $best 0], $::radius)}]
            foreach cell $served {
                set distance [expr {abs($candidate_x - [lindex $cell 1]) + abs($candidate_y - [lindex $cell 2])}]
                if {$distance > $worst} {
                    set worst $distance
                    if {$worst > $bound} break
                }
            }
            set key [list [expr {max($worst, $::radius)}] [expr {abs($dx) + abs($dy)}] $candidate_x $candidate_y]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0]
                || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                set best $key
            }
        }
    }
    return [lrange $best 2 3]
}

# Off the keep-out. A group added for one cell may stand in the keep-out's
# ring where no point off it brings that cell within the limit (the ports at
# the east edge beside the recursion).
proc free_site {site served {ring 0}} {
    set ::avoid $::keepout
    set best [free_site_off $site $served]
    set worst 1e30
    if {$best ne ""} {
        lassign [worst_distance $served [list $best]] worst
    }
    if {$ring && ($best eq "" || $worst > $::limit)} {
        set ::avoid $::bins
        set near [free_site_off $site $served]
        set ::avoid $::keepout
        if {$near ne ""} {
            lassign [worst_distance $served [list $near]] near_worst
            if {$best eq "" || $near_worst < $worst} {
                set best $near
            }
        }
    }
    return $best
}

# Outside cells whose nearest site is the given one
proc served_cells {site sites} {
    set served {}
    foreach cell $::outside_cells {
        lassign $cell name x y
        set own [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        set nearest 1
        foreach other $sites {
            if {$other eq $site} continue
            if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $own} {
                set nearest 0
                break
            }
        }
        if {$nearest} {
            lappend served $cell
        }
    }
    return $served
}

# SITES OFF THE FOOTPRINT
# A site on the footprint is dropped when every outside cell nearest to it is
# within the design radius of another site, and is otherwise moved to the
# nearest point off the footprint.
set kept {}
foreach site $sites {
    if {[site_in_footprint $site]} {
        set served [served_cells $site $sites]
        set others [concat $kept [lrange $sites [expr {[lsearch -exact $sites $site] + 1}] end]]
        set others [lmap other $others {expr {[site_in_footprint $other] ? [continue] : $other}}]
        lassign [worst_distance $served $others] cover
        if {[llength $others] && $cover <= $radius} {
            puts [format "spares: site %.1f %.1f on the footprint dropped, its %d cells are within %.1f um of another site" \
                [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] \
                [llength $served] [expr {$cover / double($dbu)}]]
            continue
        }
        set moved [free_site $site $served]
        lassign [worst_distance $served [list $moved]] cover
        puts [format "spares: site %.1f %.1f on the footprint moved to %.1f %.1f, its %d cells within %.1f um" \
            [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] \
            [expr {[lindex $moved 0] / double($dbu)}] [expr {[lindex $moved 1] / double($dbu)}] \
            [llength $served] [expr {$cover / double($dbu)}]]
        set site $moved
    }
    lappend kept $site
}

# UNIT GROUPS
# One more group at the centroid of each unit where late changes are most
# likely, moved off the footprint like the grid's.
foreach units {{u_llr_unit u_llr_scale} {u_tile_sequencer} {u_tap_control}} {
    set site [centroid [unit_members $block $units]]
    lassign $site x y
    set site [list [expr {min($high_x, max($low_x, $x))}] [expr {min($high_y, max($low_y, $y))}]]
    if {[site_in_footprint $site]} {
        set site [free_site $site {}]
    }
    puts [format "spares: site %.1f %.1f for %s" [expr {[lindex $site 0] / double($dbu)}] \
        [expr {[lindex $site 1] / double($dbu)}] $units]
    lappend kept $site
}

# TOP-UP
# Cells in a pocket of the footprint can be out of reach of every moved site.
# While a cell is farther than the design radius and 2 um, the room that a
# cell may move in later placement and repair, the worst of them gets a site at the
# nearest free point to it.
set limit [expr {$radius + 2 * $dbu}]
while 1 {
    lassign [worst_distance $outside_cells $kept] worst worst_name
    if {$worst <= $limit} break
    set cell [lsearch -inline -index 0 -exact $outside_cells $worst_name]
    set site [free_site [lrange $cell 1 2] [list $cell] 1]
    lassign [worst_distance [list $cell] [list $site]] cover
    if {$site in $kept || $cover >= $worst} {
        error "no free site brings $worst_name within [expr {$limit / $dbu}] um of a group"
    }
    puts [format "spares: site %.1f %.1f added for %s at %.1f um, now %.1f um" \
        [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] $worst_name \
        [expr {$worst / double($dbu)}] [expr {$cover / double($dbu)}]]
    lappend kept $site
}

lassign [worst_distance $outside_cells $kept] worst worst_name
puts [format "spares: %d sites, worst distance from a cell outside u_forward_acs to a site %.1f um (%s), global placement" \
    [llength $kept] [expr {$worst / double($dbu)}] $worst_name]

# DRIVE CLASSES
# Rows of the grid alternate between x1 and x2, so that every group has one
# of the other class in the next row, a radius up or down and a radius
# aside. Moved and added sites take the class of the row they stand nearest.
set drives {}
foreach site $kept {
    set row [expr {int(round(double([lindex $site 1] - [$core yMin]) / $radius))}]
    lappend drives [expr {$row % 2 ? "x2" : "x1"}]
}

# AREA CAP
set spare_area 0.0
foreach drive $drives {
    set spare_area [expr {$spare_area + [spare_group_area $drive]}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cap [expr {0.015 * $functional_area}]
set utilization [expr {($functional_area + $spare_area) / $core_area}]
puts [format "spares: %d groups, %.2f um2 of spares against a cap of %.2f um2 (1.5%% of %.1f um2 of functional cells)" \
    [llength $kept] $spare_area $cap $functional_area]
puts [format "spares: starting utilization %.2f%% with spares (%.2f%% without), taps not counted" \
    [expr {100.0 * $utilization}] [expr {100.0 * $functional_area / $core_area}]]
if {$spare_area > $cap} {
    error "spare area of [format %.2f $spare_area] um2 is over the cap of [format %.2f $cap] um2"
}
if {abs($utilization - 0.60) > 0.02} {
    error "starting utilization with spares of [format %.2f [expr {100.0 * $utilization}]]% is outside 60 +/- 2%"
}

# GROUPS
# Legalization sets every cell down. The functional cells then go back to
# their global places, and detailed placement later sets them round the fixed
# groups.
set global_places {}
foreach inst [functional_insts $block] {
    if {![$inst isFixed]} {
        dict set global_places [$inst getName] [$inst getLocation]
    }
}
set number 0
foreach site $kept drive $drives {
    create_spare_group $block [incr number] {*}$site $drive
}
global_connect
detailed_placement
check_placement -verbose

# FIXED GROUPS
# A group that legalization pushed onto the footprint stops the stage.
set centres {}
foreach entry [spare_groups $block] {
    lassign $entry group x y
    set insts [group_insts $block $group]
    set area 0.0
    foreach inst $insts {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set area [expr {$area + [master_area [$inst getMaster]]}]
        if {[box_in_footprint $block $bins $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "[$inst getName] stands on the footprint of u_forward_acs"
        }
    }
    puts [format "spares: group %s at %.2f %.2f, %s, %.2f um2" $group [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [group_drive $block $group] $area]
    lappend centres [list $x $y]
}
lassign [worst_distance $outside_cells $centres] worst worst_name
puts [format "spares: worst distance from a cell outside u_forward_acs to a group centre %.1f um (%s), global placement" \
    [expr {$worst / double($dbu)}] $worst_name]
if {$worst > 20 * $dbu} {
    error "a cell outside u_forward_acs is more than 20 um from every group"
}

dict for {name place} $global_places {
    set inst [$block findInst $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# CHECKPOINT
write_spare_record $block spares.tsv
write_db 1_spares.odb
write_def 1_spares.def
