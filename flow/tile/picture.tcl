read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply nets and rails hide the cells at this scale.
if {![info exists ::env(SPARES)]} {
    save_image -resolution 0.15 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
        $::env(PICTURE)
    exit
}

# SPARES AND THE FORWARD RECURSION
# Highlights need a GUI session, which closes itself after the drawing. Spare
# groups are drawn in one colour, the recursion's cells in another, with the
# outline of its footprint by the spare stage's bin rule.
source [file dirname [info script]]/../spares.tcl
set drawing {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set size [expr {5 * $dbu}]
    set forward [unit_members $block u_forward_acs]
    foreach inst $forward {
        gui::highlight_inst [$inst getName] 3
    }
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    set bins [footprint_bins $block $forward $size]
    set edge 0
    dict for {key value} $bins {
        lassign [split $key ,] column row
        set x1 [expr {[$core xMin] + $column * $size}]
        set y1 [expr {[$core yMin] + $row * $size}]
        set x2 [expr {min($x1 + $size, [$core xMax])}]
        set y2 [expr {min($y1 + $size, [$core yMax])}]
        foreach {neighbour line} [list [expr {$column - 1}],$row [list $x1 $y1 $x1 $y2] [expr {$column + 1}],$row [list $x2 $y1 $x2 $y2] \
                                       $column,[expr {$row - 1}] [list $x1 $y1 $x2 $y1] $column,[expr {$row + 1}] [list $x1 $y2 $x2 $y2]] {
            if {[dict exists $bins $neighbour]} continue
            gui::add_ruler {*}[lmap value $line {expr {$value / double($dbu)}}] "" footprint[incr edge] 0
        }
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::fit
    save_image -width 700 $::env(PICTURE)
}
gui::show $drawing false
