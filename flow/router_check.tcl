# Markers in a report of the router's check. A report that was not written,
# or that holds a line of no marker, fails the stage, since it proves nothing.
proc router_markers {report} {
    if {![file exists $report]} {
        error "router check: $report was not written"
    }
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string trim $line] ne "" && ![string is space [string index $line 0]]} {
            close $stream
            error "router check: unread line in $report: $line"
        }
    }
    close $stream
    return $count
}

# The router's check of the final wires, which must leave no marker
proc require_no_markers {report} {
    drt::check_drc -output_file $report
    set markers [router_markers $report]
    puts "router check: $markers markers"
    if {$markers != 0} {
        error "router check: $markers markers in $report"
    }
}
