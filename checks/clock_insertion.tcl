set check "CLOCK"
source [file join [file dirname [info script]] flat_design.tcl]

# LIMITS
set insertion_limit 595.0
set skew_limit 100.0
set neighbour_limit 10.0
set neighbour_corner FF

set faults {}
if {!$propagated} {
    puts "CLOCK FAIL: the clocks are ideal, so there is no insertion to judge"
    exit 1
}

# The arrival of a pin is taken midway between its early and late arrival,
# which is the arrival without the on-chip variation derates.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# REGISTERS
# Every register of the macro, the tiles' and the top's, is a sink of the one
# tree. A register that the clock does not reach is a fault in itself. Spare
# flops (spare_*) take their clock from a tie cell and are left out.
set levels {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {[regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} continue
    set time [arrival $pin]
    if {$time eq ""} {
        incr unclocked
        if {$unclocked <= 5} {
            lappend faults "[get_full_name $pin] has no clock arrival"
        }
        continue
    }
    set level [expr {[regexp {^gen_tile\[\d+\]} [get_full_name $pin]] ? "tiles" : "top"}]
    foreach group [list $level macro] {
        if {![dict exists $levels $group]} {
            dict set levels $group [list $time $time [get_full_name $pin] [get_full_name $pin] 0]
        }
        lassign [dict get $levels $group] least most first last count
        if {$time < $least} {
            set least $time
            set first [get_full_name $pin]
        }
        if {$time > $most} {
            set most $time
            set last [get_full_name $pin]
        }
        dict set levels $group [list $least $most $first $last [incr count]]
    }
}
if {$unclocked > 0} {
    lappend faults "$unclocked register clock pins have no clock arrival"
}
if {![dict exists $levels macro]} {
    puts "CLOCK FAIL: no register has a clock arrival"
    exit 1
}

puts [format "%-8s %10s %10s %10s %10s" "$env(CORNER), ps" registers earliest latest skew]
foreach group {tiles top macro} {
    if {![dict exists $levels $group]} {
        lappend faults "no $group register is clocked"
        continue
    }
    lassign [dict get $levels $group] least most first last count
    puts [format "%-8s %10d %10.1f %10.1f %10.1f" $group $count $least $most [expr {$most - $least}]]
}
lassign [dict get $levels macro] least most first last
puts "earliest: $first"
puts "latest: $last"
if {$most > $insertion_limit} {
    lappend faults [format "insertion %.1f ps at %s is over %.0f ps" $most $last $insertion_limit]
}
if {$most - $least > $skew_limit} {
    lappend faults [format "skew %.1f ps across the macro is over %.0f ps" [expr {$most - $least}] $skew_limit]
}

# TILE CLOCK PINS
# A tile's clock pin is timed at the first cells that its clk net reaches
# inside the tile, which are the same in every copy, so neighbours differ by
# the top's tree alone.
set previous ""
set widest 0.0
foreach tile $tiles {
    set times {}
    foreach pin [get_pins -of_objects [get_nets [get_full_name $tile]/clk]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        lappend faults "the clock pin of [get_full_name $tile] reaches no timed cell"
        set previous ""
        continue
    }
    set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-22s clock pin %8.1f ps" [get_full_name $tile] $time]
    if {$previous ne ""} {
        set step [expr {abs($time - $previous)}]
        append line [format ", %6.1f ps from its west neighbour" $step]
        set widest [expr {max($widest, $step)}]
    }
    puts $line
    set previous $time
}
puts [format "neighbour skew at the tile clock pins: %.1f ps" $widest]
if {$env(CORNER) eq $neighbour_corner && $widest > $neighbour_limit} {
    lappend faults [format "neighbour skew %.1f ps at %s is over %.0f ps" $widest $neighbour_corner $neighbour_limit]
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    puts "CLOCK FAIL: [llength $faults] faults at $env(CORNER)"
    exit 1
}
puts "CLOCK PASS: $env(CORNER)"
