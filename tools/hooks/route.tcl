# ROUTER OPTIONS
# Global routing may not squeeze extra tracks onto an overfull layer, so an
# overfull channel fails rather than routes off the kit's pitch.
set ::tool_options(global_route) {-keep_to_tracks}

# ROUTER RESULTS
# Markers in a congestion or violation report of the router. Global routing
# writes its congestion report only where gcells overflow.
proc report_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

# Opens, dead ends, rings and joints of the routed metal
proc open_nets {} {
    return [check_wiring]
}
