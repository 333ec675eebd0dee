set check "LIBERTY"
set role $env(ROLE)
set agreement_limit 10.0
set insertion_limit 595.0

# Port delays count from the clock port here, in the flat macro and in the
# views' context alike, because a view's arcs carry the clock insertion.
set ports_at_clock_port 1

# Boundary pins of a tile that carry paths in the mode. The functional mode
# holds the scan pins, and tile_index is tied in both.
set boundary {sample_in_* llr_in_* rst_n sample_out_* llr_out_* overrun}
set port_patterns {in_* out_* rst_n err_overrun}
if {$env(MODE) eq "shift"} {
    lappend boundary scan_in* scan_out* scan_en
    lappend port_patterns scan_in* scan_out* scan_en
}

# Worst slack in ps of the paths through one pin or port, or "none". An input
# pin of a view ends its paths at a check arc, so there they are taken to it.
proc slack {side pin} {
    if {[get_property $pin is_port]} {
        set where [expr {[get_property $pin direction] eq "input" ? "-from" : "-to"}]
    } elseif {$::role eq "tile" && [get_property $pin direction] eq "input"} {
        set where -to
    } else {
        set where -through
    }
    set worst none
    foreach path [find_timing_paths $where $pin -path_delay $side -group_path_count 1] {
        set value [get_property $path slack]
        if {$worst eq "none" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc tile_pins {tiles} {
    set pins {}
    foreach tile $tiles {
        foreach pattern $::boundary {
            set pins [concat $pins [get_pins -quiet [get_full_name $tile]/$pattern]]
        }
    }
    return $pins
}

proc macro_ports {} {
    return [get_ports -quiet $::port_patterns]
}

proc measure {pins} {
    set table {}
    foreach pin $pins {
        foreach side {max min} {
            dict set table "[get_full_name $pin] $side" [slack $side $pin]
        }
    }
    return $table
}

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "LIBERTY FAIL: $name is not given"
            exit 1
        }
        foreach file $::env($name) {
            if {![file readable $file]} {
                puts "LIBERTY FAIL: $file is missing"
                exit 1
            }
        }
    }
}

# A view must carry the insertion of its clock, least and most.
proc view_insertion {view} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;" $text]} {
            lappend ::faults "$view has no $type"
        }
    }
}

# The latest clock arrival at any register of the design, the insertion
# inside the views included, in ps.
proc latest_clock {} {
    with_output_to_variable text {report_clock_latency -include_internal_latency}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> least most]} {
        lappend ::faults "no clock latency is reported"
        return 0.0
    }
    puts [format "clock insertion with the views: %.1f to %.1f ps" $least $most]
    return $most
}

proc read_constraints {} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    if {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"} {
        set_propagated_clock [all_clocks]
        return 1
    }
    lappend ::faults "the clocks are ideal, so the clock insertion is not judged"
    return 0
}

set faults {}

# FLAT MACRO
if {$role eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
    set stream [open $env(TABLE) w]
    dict for {key value} [measure [concat [tile_pins $tiles] [macro_ports]]] {
        puts $stream "$key $value"
    }
    close $stream
    puts "LIBERTY FLAT TABLE WRITTEN: $env(TABLE)"
    exit 0
}

require {LIBS VIEW TOP_NETLIST SDC TABLE}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_liberty $env(VIEW)
view_insertion $env(VIEW)

# TOP WITH THE TILE VIEW
# The top's tree to each tile's clock pin and the tile's own insertion, which
# the view carries, add up to the insertion of the tile's registers.
if {$role eq "tile"} {
    require {TOP_SPEF}
    read_verilog $env(TOP_NETLIST)
    link_design mlse_top
    read_spef $env(TOP_SPEF)
    set propagated [read_constraints]

    set tiles {}
    foreach cell [get_cells -filter "ref_name == mlse_tile" *] {
        regexp {gen_tile\[(\d+)\]} [get_full_name $cell] -> index
        lappend tiles [list $index $cell]
    }
    set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
    if {[llength $tiles] == 0 || [get_property [lindex $tiles 0] is_hierarchical]} {
        puts "LIBERTY FAIL: the tiles are not timed by the view $env(VIEW)"
        exit 1
    }
    if {$propagated && [latest_clock] > $insertion_limit} {
        lappend faults [format "the insertion is over %.0f ps" $insertion_limit]
    }
    set model [measure [tile_pins $tiles]]
}

# MACRO VIEW IN A CONTEXT OF ITS OWN
# A wrapper with the macro's ports holds the view as one cell, so that the
# macro's constraints apply to it unchanged.
if {$role eq "macro"} {
    set stream [open $env(TOP_NETLIST)]
    set text [read $stream]
    close $stream
    set start [string first "module mlse_top " $text]
    if {$start < 0} {
        puts "LIBERTY FAIL: $env(TOP_NETLIST) holds no mlse_top"
        exit 1
    }
    set body [string range $text $start [string first endmodule $text $start]]
    set declarations {}
    set connections {}
    foreach {match direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $body] {
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper [file join [file dirname $env(TABLE)] mlse_context.v]
    set stream [open $wrapper w]
    puts $stream "module mlse_context ([join [lmap item $connections {regsub {^\.(\w+).*} $item {\1}}] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  mlse_top macro ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design mlse_context
    if {[get_property [get_cells macro] is_hierarchical]} {
        puts "LIBERTY FAIL: the macro is not timed by the view $env(VIEW)"
        exit 1
    }
    if {[read_constraints] && [latest_clock] > $insertion_limit} {
        lappend faults [format "the insertion is over %.0f ps" $insertion_limit]
    }
    set model [measure [macro_ports]]
}

# AGREEMENT
set flat {}
set stream [open $env(TABLE)]
while {[gets $stream line] >= 0} {
    lassign $line pin side value
    dict set flat "$pin $side" $value
}
close $stream

set compared {max 0 min 0}
set widest {max {0.0 none} min {0.0 none}}
set groups {}
dict for {key value} $model {
    lassign $key pin side
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    if {![dict exists $flat $key]} {
        lappend faults "$pin has no flat slack"
        continue
    }
    set other [dict get $flat $key]
    if {$value eq "none" && $other eq "none"} continue
    if {$value eq "none" || $other eq "none"} {
        lappend faults "$pin $label: view $value, flat $other"
        continue
    }
    dict incr compared $side
    set gap [expr {$value - $other}]
    if {abs($gap) > abs([lindex [dict get $widest $side] 0])} {
        dict set widest $side [list $gap $pin]
    }
    set group [expr {[regexp {gen_tile\[(\d+)\]} $pin -> index] ? "tile $index" : "ports"}]
    if {![dict exists $groups $group $side] || abs($gap) > abs([dict get $groups $group $side])} {
        dict set groups $group $side $gap
    }
    if {abs($gap) > $agreement_limit} {
        lappend faults [format "%s %s: view %.1f ps, flat %.1f ps" $pin $label $value $other]
    }
}

puts [format "%-10s %16s %16s" "$role $env(CORNER)" "setup, view-flat" "hold, view-flat"]
dict for {group sides} $groups {
    set line [format "%-10s" $group]
    foreach side {max min} {
        append line [expr {[dict exists $sides $side] ? [format " %13.1f ps" [dict get $sides $side]] : [format " %16s" none]}]
    }
    puts $line
}
foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [dict get $widest $side] gap pin
    puts [format "%s: %d paths compared, widest gap %.1f ps at %s" $label [dict get $compared $side] $gap $pin]
    if {[dict get $compared $side] == 0} {
        lappend faults "no $label path was compared"
    }
}

foreach fault [lrange $faults 0 29] {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    puts "LIBERTY FAIL: [llength $faults] faults, $role view at $env(CORNER) in $env(MODE)"
    exit 1
}
puts "LIBERTY PASS: $role view at $env(CORNER) in $env(MODE)"
