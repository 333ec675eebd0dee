set check "PATH TRACE"

# DESIGN
# A routed tile from its database with the given parasitics, or the flat
# macro as its flat timing check links it.
if {$env(LEVEL) eq "tile"} {
    foreach name {LIBS DATABASE SDC SPEF} {
        if {![info exists env($name)] || ![file readable [lindex $env($name) 0]]} {
            puts "$check FAIL: $name is not given or not readable"
            exit 1
        }
    }
    foreach lib $env(LIBS) {
        read_liberty $lib
    }
    read_db $env(DATABASE)
    read_sdc $env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $env(SPEF)
} else {
    source [file join [file dirname [info script]] flat_design.tcl]
}

# PATH
# The worst path to the given endpoints, or, with PINS, the one path through
# exactly the pins and edges that another layout's worst path took.
set arguments {}
if {[info exists env(PINS)] && $env(PINS) ne ""} {
    set file [open $env(PINS)]
    set lines [split [string trim [read $file]] \n]
    close $file
    set last [expr {[llength $lines] - 1}]
    set index -1
    foreach line $lines {
        incr index
        lassign $line pin edge
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
            set object [get_ports -quiet $pin]
        }
        if {![llength $object]} {
            puts "$check FAIL: $pin is not in this layout"
            exit 1
        }
        set side [expr {$edge eq "^" ? "rise" : "fall"}]
        if {$index == 0} {
            lappend arguments -from $object
        } elseif {$index == $last} {
            lappend arguments -${side}_to $object
        } else {
            lappend arguments -${side}_through $object
        }
    }
} else {
    set ends [get_pins -quiet $env(TO)]
    if {![llength $ends]} {
        set ends [get_ports -quiet $env(TO)]
    }
    if {![llength $ends]} {
        puts "$check FAIL: no endpoint matches $env(TO)"
        exit 1
    }
    lappend arguments -to $ends
    if {[info exists env(FROM)] && $env(FROM) ne ""} {
        set starts [get_ports -quiet $env(FROM)]
        if {![llength $starts]} {
            set starts [get_pins -quiet $env(FROM)]
        }
        if {![llength $starts]} {
            puts "$check FAIL: no startpoint matches $env(FROM)"
            exit 1
        }
        lappend arguments -from $starts
    }
}

# Setup paths unless PATH_DELAY asks for hold (min).
set delay max
if {[info exists env(PATH_DELAY)] && $env(PATH_DELAY) ne ""} {
    set delay $env(PATH_DELAY)
}
set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
if {![llength $paths]} {
    puts "$check FAIL: no constrained path"
    exit 1
}
report_checks -path_delay $delay {*}$arguments -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin fanout net} -digits 2 -no_line_splits > $env(OUT).txt
puts [format "$check: slack %.2f ps from %s to %s" [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]

# PORT REFERENCE
# Port delays count from the clock arrival at one register, the one nearest
# the mean arrival, which the constraints pick anew in every layout.
if {[info exists env(REFERENCE)] && $env(REFERENCE) && [info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival clk]
    set index [lsearch -exact $reference -reference_pin]
    if {$index >= 0} {
        set pin [lindex $reference [expr {$index + 1}]]
        puts "$check: port reference pin [get_full_name $pin]"
        report_arrival -digits 2 $pin
    }
    puts [format "$check: mean clock arrival %.2f ps" [mean_clock_arrival clk]]
}
puts "$check DONE: $env(OUT).txt"
