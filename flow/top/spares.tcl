source [file dirname [info script]]/../spares.tcl

# STRIP SITES
# One group every 50 um along the strip, from 25 um inside its west end. The
# groups keep to the strip's south rows, under the clock taps (4.32 um up)
# and the trunk (7.56 um), so that no group takes a site that the clock
# buffers are set down on.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    lappend rows [lindex [$row getOrigin] 1]
}
set rows [lsort -integer -unique $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_y [expr {[lindex $rows 4] + $row_height / 2}]
set pitch [expr {50 * $dbu}]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend sites [list $x $site_y]
}

# The groups are set down on free sites directly, because legalization
# would also set down every functional cell, all of them still unplaced.
set number 0
foreach site $sites {
    create_spare_group $block [incr number] {*}$site
}
global_connect

# FIXED GROUPS
set spare_area 0.0
foreach entry [spare_groups $block] {
    lassign $entry group x y
    set area 0.0
    foreach inst [group_insts $block $group] {
        $inst setPlacementStatus FIRM
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    set spare_area [expr {$spare_area + $area}]
    regexp {\d+} $group number
    puts [format "spares: group %s at %.2f %.2f, %s, %.2f um2" $group [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [spare_drive [scan $number %d]] $area]
}
puts [format "spares: %d groups along the strip, %.2f um2" [llength $sites] $spare_area]
write_spare_record $block $env(OUT)/spares.tsv
