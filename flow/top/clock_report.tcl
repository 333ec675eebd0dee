# CLOCK ARRIVALS
# Early and late arrival of the rising clock at a pin, in ps.
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TILE INSERTION
# The tile's Liberty gives the delay of its own tree as min_clock_tree_path
# and max_clock_tree_path on clk, each a table over the slew at the pin.
proc tile_insertion {lib_file kind slew} {
    set file [open $lib_file r]
    set text [read $file]
    close $file
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
        error "$lib_file gives no ${kind}_clock_tree_path"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "$lib_file has no template $template"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {max(0.0, min(1.0, ($slew - $low) / double($high - $low)))}]
    return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# TREE REPORT
# For each scene: the tile clock pins and their neighbour skew, and the
# insertion and skew over every register of the macro, the tiles' own
# registers counted by the pin arrival plus the tile's insertion. Skew is
# taken between the midpoints of early and late arrival, and also between the
# earliest early and the latest late arrival.
proc report_clock_tree {tile_pins tile_libs} {
    foreach {scene lib_file} $tile_libs {
        set pins {}
        set registers {}
        foreach pin $tile_pins {
            lassign [arrival $pin $scene] early late
            lappend pins [list $early $late]
            if {$lib_file ne ""} {
                set slew [get_property $pin slew_max]
                set early [expr {$early + [tile_insertion $lib_file min $slew]}]
                set late [expr {$late + [tile_insertion $lib_file max $slew]}]
            }
            lappend registers [list $early $late]
        }
        set neighbour 0.0
        for {set i 1} {$i < [llength $pins]} {incr i} {
            foreach side {0 1} {
                set gap [expr {abs([lindex $pins $i $side] - [lindex $pins [expr {$i - 1}] $side])}]
                set neighbour [expr {max($neighbour, $gap)}]
            }
        }
        set own {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property [$pin instance] is_macro] || [string match spare_* [get_full_name $pin]]} {
                continue
            }
            lappend own [arrival $pin $scene]
        }
        set everything [concat $registers $own]
        set middles [lmap pair $everything {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
        set earlies [lmap pair $everything {lindex $pair 0}]
        set lates [lmap pair $everything {lindex $pair 1}]
        set pin_lates [lmap pair $pins {lindex $pair 1}]
        set own_middles [lmap pair $own {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
        set tile_middles [lmap pair $registers {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
        puts [format "clock %s: tile clk pins %.1f to %.1f ps late, neighbour skew at most %.1f ps" $scene \
                  [tcl::mathfunc::min {*}$pin_lates] [tcl::mathfunc::max {*}$pin_lates] $neighbour]
        puts [format "clock %s: top registers %.1f to %.1f ps, tile registers %.1f to %.1f ps (midpoints)" $scene \
                  [tcl::mathfunc::min {*}$own_middles] [tcl::mathfunc::max {*}$own_middles] \
                  [tcl::mathfunc::min {*}$tile_middles] [tcl::mathfunc::max {*}$tile_middles]]
        puts [format "clock %s: insertion at most %.1f ps late, skew %.1f ps between midpoints, %.1f ps early to late" $scene \
                  [tcl::mathfunc::max {*}$lates] \
                  [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
                  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]]
    }
}
