# DESIGN
# Setup is read at SS with the routed wires, as in the path classes. Leakage
# is read at TT, the corner of sign-off's power check.
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Fill, decap and tap cells carry no logic and are left out, as in the SLVT
# share.
set slvt_cells {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match *_SL $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend slvt_cells $inst
    }
}
if {![llength $slvt_cells]} {
    puts "SLVT TRACE: no SLVT cell in $::env(DATABASE)"
}

proc lvt_twin {inst} {
    set name [regsub {_SL$} [get_property $inst ref_name] _L]
    set twin [get_lib_cells -quiet */$name]
    if {![llength $twin]} {
        error "SLVT TRACE FAIL: $name, the LVT twin of [get_full_name $inst], is in no library"
    }
    return $twin
}

proc output_pins {inst} {
    return [get_pins -quiet -of_objects $inst -filter "direction == output"]
}

# PATH CLASSES
# A path takes the first class that matches it, in the order of the path
# class report, and else the unit of its endpoint.
proc path_class {start end} {
    set rules {
        forward_tail   {u_forward_acs.history_q* u_forward_acs.tail_q* u_forward_acs.tail_valid_q*} {u_forward_acs.g_q*/D}
        forward_acs    {*} {u_forward_acs.alpha_q*/D}
        forward_g      {*} {u_forward_acs.g_q*/D}
        forward_other  {*} {u_forward_acs.history_q*/D u_forward_acs.tail_q*/D u_forward_acs.tail_valid_q*/D u_forward_acs.start_q*/D}
        backward_step  {*} {u_backward_acs.*/D}
        llr_unit       {*} {u_llr_unit.*/D}
        reversal_write {u_llr_unit.*} {u_reversal_buffer.*/D}
        store_reads    {u_metric_store.* u_tail_store.* u_sample_store.*} {*}
        chain_in       {sample_in_* llr_in_*} {*}
        chain_out      {*} {sample_out_* llr_out_*}
    }
    foreach {name starts ends} $rules {
        set from 0
        foreach pattern $starts {
            if {[string match $pattern $start]} { set from 1 }
        }
        set to 0
        foreach pattern $ends {
            if {[string match $pattern $end]} { set to 1 }
        }
        if {$from && $to} {
            return $name
        }
    }
    if {[regexp {^u_([a-z_]+?)[.\[]} $end -> unit]} {
        return "other_$unit"
    }
    return "other_ports"
}

proc class_slacks {} {
    set worst [dict create]
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set class [path_class [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    return [list $worst $failing]
}

set report [open $::env(REPORT) w]

if {$corner eq "TT"} {
    # LEAKAGE AT TT
    # Each SLVT cell's leakage, then its LVT twin's in the same place, with the
    # whole tile's leakage before and after.
    set scene [sta::cmd_scene]
    proc tile_leakage {scene} {
        set sum 0.0
        foreach inst [get_cells *] {
            set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 2]}]
        }
        return $sum
    }
    set tile_before [tile_leakage $scene]
    set slvt_before 0.0
    foreach inst $slvt_cells {
        set slvt_before [expr {$slvt_before + [lindex [sta::instance_power $inst $scene] 2]}]
    }
    foreach inst $slvt_cells {
        replace_cell $inst [lvt_twin $inst]
    }
    set lvt_after 0.0
    foreach inst $slvt_cells {
        set lvt_after [expr {$lvt_after + [lindex [sta::instance_power $inst $scene] 2]}]
    }
    set tile_after [tile_leakage $scene]
    puts $report [format "SLVT cells                   %d" [llength $slvt_cells]]
    puts $report [format "their leakage at TT          %.4f mW" [expr {$slvt_before * 1e3}]]
    puts $report [format "as LVT twins                 %.4f mW" [expr {$lvt_after * 1e3}]]
    puts $report [format "tile leakage at TT           %.4f mW" [expr {$tile_before * 1e3}]]
    puts $report [format "tile leakage, all LVT        %.4f mW" [expr {$tile_after * 1e3}]]
    close $report
    puts [exec cat $::env(REPORT)]
    exit
}

# SLACK THROUGH EACH SLVT CELL
set margin $::env(MARGIN)
set table [open [file rootname $::env(REPORT)].cells.tsv w]
puts $table "instance\tmaster\tslack_ps\tclass\tstartpoint\tendpoint"
set cell_slack [dict create]
set cell_class [dict create]
set bins [dict create below_0 0 0_to_margin 0 margin_to_100 0 over_100 0 unconstrained 0]
set by_class [dict create]
foreach inst $slvt_cells {
    set worst ""
    set class unconstrained
    set start ""
    set end ""
    foreach pin [output_pins $inst] {
        set path [lindex [find_timing_paths -path_delay max -through $pin] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set class [path_class $start $end]
        }
    }
    if {$worst eq ""} {
        dict incr bins unconstrained
    } elseif {$worst < 0} {
        dict incr bins below_0
    } elseif {$worst <= $margin} {
        dict incr bins 0_to_margin
    } elseif {$worst <= 100} {
        dict incr bins margin_to_100
    } else {
        dict incr bins over_100
    }
    if {$worst eq "" || $worst > $margin} {
        dict incr by_class "$class spare"
    }
    dict set cell_slack $inst $worst
    dict set cell_class $inst $class
    dict incr by_class "$class all"
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
        [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $class $start $end] \t]
}
close $table

puts $report "SLVT cells by their worst setup slack at SS, margin $margin ps"
dict for {bin count} $bins {
    puts $report [format "  %-16s %6d" $bin $count]
}
puts $report "SLVT cells by the class of their worst path (all, over the margin)"
set classes {}
dict for {key count} $by_class {
    lappend classes [lindex $key 0]
}
foreach class [lsort -unique $classes] {
    set all [expr {[dict exists $by_class "$class all"] ? [dict get $by_class "$class all"] : 0}]
    set over [expr {[dict exists $by_class "$class spare"] ? [dict get $by_class "$class spare"] : 0}]
    puts $report [format "  %-22s %6d %6d" $class $all $over]
}

# SWAPS IN THIS SESSION
# The database is not written. Cells go to LVT one at a time, from the most
# slack down, and a swap is taken back when the tile's worst setup slack
# falls under the floor. The first pass keeps the margin, or the worst slack
# as built where that is less, and the second only a positive slack. Scan
# enable cells, which the functional mode leaves untimed, go first.
proc timing_line {report label} {
    lassign [class_slacks] worst failing
    puts $report [format "%-40s WNS %7.1f ps, TNS %8.1f ps, %d failing endpoints" $label \
        [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] $failing]
    foreach class [lsort [dict keys $worst]] {
        puts $report [format "    %-22s %7.1f" $class [dict get $worst $class]]
    }
}
puts $report ""
timing_line $report "as built"

set order {}
foreach inst $slvt_cells {
    set slack [dict get $cell_slack $inst]
    lappend order [list $inst [expr {$slack eq "" ? 1e9 : $slack}]]
}
set order [lsort -real -decreasing -index 1 $order]
set left {}
foreach entry $order {
    lappend left [lindex $entry 0]
}
set built [sta::format_time [sta::worst_slack_cmd max] 3]
foreach floor [list [expr {min($margin, floor($built * 10) / 10.0)}] 0] {
    set kept {}
    set swapped 0
    set swapped_by_class [dict create]
    foreach inst $left {
        set master [get_lib_cells -of_objects $inst]
        replace_cell $inst [lvt_twin $inst]
        if {[sta::format_time [sta::worst_slack_cmd max] 3] < $floor} {
            replace_cell $inst $master
            lappend kept $inst
        } else {
            incr swapped
            dict incr swapped_by_class [dict get $cell_class $inst]
        }
    }
    puts $report ""
    puts $report "swapped to LVT with every path kept at $floor ps or more: $swapped, SLVT left [llength $kept]"
    dict for {class count} $swapped_by_class {
        puts $report [format "    %-22s %6d" $class $count]
    }
    timing_line $report "after the swaps to a floor of $floor ps"
    set left $kept
}

foreach inst $slvt_cells {
    replace_cell $inst [lvt_twin $inst]
}
puts $report ""
timing_line $report "all [llength $slvt_cells] SLVT cells to LVT"
close $report
puts [exec cat $::env(REPORT)]
