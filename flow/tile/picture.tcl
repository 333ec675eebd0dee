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
# outline of the footprint that holds them.
set drawing {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set group [$block findGroup forward_recursion]
    foreach inst [$group getInsts] {
        gui::highlight_inst [$inst getName] 3
    }
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 0
        }
    }
    set size [expr {5 * $dbu}]
    set bins {}
    foreach box [[$group getRegion] getBoundaries] {
        dict set bins [$box xMin],[$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set edge 0
    dict for {key box} $bins {
        lassign $box x1 y1 x2 y2
        foreach {neighbour line} [list [expr {$x1 - $size}],$y1 [list $x1 $y1 $x1 $y2] $x2,$y1 [list $x2 $y1 $x2 $y2] \
                                       $x1,[expr {$y1 - $size}] [list $x1 $y1 $x2 $y1] $x1,$y2 [list $x1 $y2 $x2 $y2]] {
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
