# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 3_place_detail.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set block [ord::get_db_block]
set cells 0
set slvt 0
set logic 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [string match TAPCELL* $name]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {![string match BUF* $name] && ![string match TIE* $name] && ![string match INV* $name]} {
        incr logic
    }
}
set summary [open 3_place_detail.summary.txt w]
puts $summary [format "cells %d\nlogic cells (no buffers, inverters, ties) %d\nslvt cells %d (%.1f%%)\nspare cells %d" \
    $cells $logic $slvt [expr {100.0 * $slvt / $cells}] $spares]
puts $summary "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $summary "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $summary "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $summary

# PATHS
report_checks -path_delay max -group_path_count 30 -format end > 3_place_detail.endpoints.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
    -fields {slew cap fanout} > 3_place_detail.register_paths.txt
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -fields {slew cap fanout} > 3_place_detail.input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -fields {slew cap fanout} > 3_place_detail.output_paths.txt
report_checks -path_delay min -group_path_count 5 > 3_place_detail.hold.txt
