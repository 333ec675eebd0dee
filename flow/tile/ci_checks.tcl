# UNCONSTRAINED ENDPOINTS
# A spare flop's clock pin is tied low, so it is listed as an unclocked
# register pin. Those lines are counted as spares, and any other line, or a
# list shorter than its heading's count, fails.
set failures {}
check_setup -unconstrained_endpoints -no_clock -verbose > ci_unconstrained.txt
set report [open ci_unconstrained.txt]
set text [string trim [read $report]]
close $report
set spare_pins 0
set heading ""
set listed 0
set expected 0
foreach line [concat [split $text \n] [list "Warning: end"]] {
    if {[regexp {^\S} $line]} {
        if {$heading ne "" && $listed != $expected} {
            lappend failures "unconstrained: $heading, but $listed pins are listed"
        }
        set heading $line
        set listed 0
        if {![regexp {There are (\d+) } $line -> expected]} {
            set expected 0
            if {$line ne "Warning: end"} {
                lappend failures "unconstrained: $line"
            }
        }
        continue
    }
    incr listed
    if {[string match "*unclocked register/latch pins*" $heading]
        && [regexp {^\s+spare_g\d\d_flop/CLK$} $line]} {
        incr spare_pins
    } else {
        lappend failures "unconstrained: [string trim $line] ($heading)"
    }
}
puts "ci: $spare_pins unclocked spare flop clock pins, tied low"

# MACROS
set macros 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] is not fixed inside the core"
    }
}
puts "ci: $macros macros"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supplies
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
        lappend failures "supply $supply has no grid or no pin"
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins of cells are not on the grid"
}

# CONSTRAINT MATCHES
# Every query of each constraint file, in each mode, must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ci_$query
    proc $query {args} [format {
        set found [ci_%1$s {*}$args]
        if {![llength $found]} {
            lappend ::failures "constraint matches nothing: %1$s $args"
        }
        return $found
    } $query]
}
foreach {sdc free} [list $::env(SDC_FUNC) 1 $::env(SDC_FUNC) 0 $::env(SDC_SHIFT) 0] {
    set ::scan_enable_free $free
    read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ci_$query $query
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures {
        puts "ci: FAIL $failure"
    }
    error "ci: [llength $failures] checks failed"
}
puts "ci: PASS constraints, macros and supplies"
