set check "TRUNK TRACE"
source [file join [file dirname [info script]] .. .. checks flat_design.tcl]

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Wire capacitance of a net in fF, from the "Wire capacitance" line of
# report_net.
proc wire_capacitance {net} {
    set text [capture_report_net $net]
    if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> value]} {
        return ""
    }
    return $value
}

proc capture_report_net {net} {
    set file [file join $::env(OUT_DIR) report_net.tmp]
    sta::redirect_file_begin $file
    report_net -digits 3 [get_full_name $net]
    sta::redirect_file_end
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    return $text
}

# TRUNK BUFFERS
# The root, repeaters, halves, quarters and pairs that the clock stage places,
# with the arrival at their input and output and the wire on their output net.
set trunk [lsort -dictionary [lmap cell [get_cells -quiet {clock_root clock_half* clock_quarter* clock_pair*}] {get_full_name $cell}]]
if {![llength $trunk]} {
    puts "$check FAIL: no trunk buffer in the top"
    exit 1
}
puts [format "%-22s %-20s %8s %8s %6s %8s" "$env(CORNER), ps" cell input output loads wire_fF]
foreach name $trunk {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set in_time [arrival $input]
    set out_time [arrival $output]
    if {$in_time eq "" || $out_time eq ""} {
        puts "$check FAIL: [get_full_name $cell] has no clock arrival"
        exit 1
    }
    set wire [wire_capacitance $net]
    if {$wire eq ""} {
        puts "$check FAIL: no wire capacitance read for [get_full_name $net]"
        exit 1
    }
    puts [format "%-22s %-20s %8.1f %8.1f %6d %8.2f" [get_full_name $cell] [get_property $cell ref_name] \
        $in_time $out_time $loads $wire]
}

# TILE CLOCK PINS
# Each tile's clock pin with the trunk buffer that drives it.
foreach tile $tiles {
    set pin [get_pins [get_full_name $tile]/clk]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set time [arrival $pin]
    if {$time eq "" || ![llength $driver]} {
        puts "$check FAIL: [get_full_name $pin] has no clock arrival or driver"
        exit 1
    }
    puts [format "%-22s driven by %-24s %8.1f" [get_full_name $tile] [get_full_name $driver] $time]
}
puts "$check DONE"
