# DESIGN
# Setup is read at SS and hold at FF, each in a session with that corner
# alone, as sign-off reads them.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set check [expr {$corner eq "FF" ? "min" : "max"}]
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PLATFORM)/setRC.tcl

# A routed tile's wires are read before the constraints, so that the port
# delays count from the mean clock arrival of its extracted tree.
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_FUNC)
    estimate_parasitics -placement
}

# PATH CLASSES
# Each class is named by its endpoints, and where two classes end on the same
# registers, by its startpoints too. The forward step's two halves meet at the
# G registers, so the ACS half is read at the metric registers alone and the
# tail half from the survivor history into G. The reversal writes run from
# the LLR minima through the subtraction and saturation to every entry.
proc register_pins {pattern} {
    return [get_pins -quiet $pattern]
}

set classes [list \
    forward_tail    [register_pins {u_forward_acs.history_q*/CLK u_forward_acs.tail_valid_q*/CLK u_forward_acs.tail_q*/CLK}] [register_pins u_forward_acs.g_q*/D] \
    forward_acs     {} [register_pins u_forward_acs.alpha_q*/D] \
    forward_g       {} [register_pins u_forward_acs.g_q*/D] \
    forward_other   {} [register_pins {u_forward_acs.history_q*/D u_forward_acs.tail_q*/D u_forward_acs.tail_valid_q*/D u_forward_acs.start_q*/D}] \
    backward_step   {} [register_pins u_backward_acs.*/D] \
    llr_unit        {} [register_pins u_llr_unit.*/D] \
    reversal_write  [register_pins u_llr_unit.*/CLK] [register_pins u_reversal_buffer.*/D] \
    store_reads     [register_pins {u_metric_store.*/CLK u_tail_store.*/CLK u_sample_store.*/CLK}] {} \
    chain_in        [get_ports {sample_in_* llr_in_*}] {} \
    chain_out       {} [get_ports {sample_out_* llr_out_*}] \
]

set out [open $::env(REPORT).txt w]
puts $out [format "%-14s %10s %10s %10s" class worst_ps endpoints failing]
puts $out "$check paths at $corner"
foreach {name from to} $classes {
    set arguments {}
    if {[llength $from]} {
        lappend arguments -from $from
    }
    if {[llength $to]} {
        lappend arguments -to $to
    }
    set paths [find_timing_paths -path_delay $check {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    set failing 0
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts $out [format "%-14s %10s %10d %10d" $name none 0 0]
        continue
    }
    puts $out [format "%-14s %10.1f %10d %10d" $name $worst $count $failing]
    report_checks -path_delay $check {*}$arguments -group_path_count 3 -fields {slew cap fanout} > $::env(REPORT).$name.txt
}
close $out
