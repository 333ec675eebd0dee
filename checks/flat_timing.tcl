set check "FLAT TIMING"
source [file join [file dirname [info script]] flat_design.tcl]

set faults 0

# Worst slack in ps of the paths through the given pins, or of all paths
# with no pins, and the path's ends; empty where no path is constrained.
proc worst {side {where {}}} {
    set paths [find_timing_paths -path_delay $side {*}$where -group_path_count 1 -sort_by_slack]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

proc judge {label where {optional 0}} {
    set line [format "%-30s" $label]
    foreach side {max min} {
        set found [worst $side $where]
        if {$found eq ""} {
            append line [format " %10s" "none"]
            if {!$optional} {
                incr ::faults
                lappend ::notes "$label: no constrained [expr {$side eq "max" ? "setup" : "hold"}] path"
            }
            continue
        }
        lassign $found slack from to
        append line [format " %10.1f" $slack]
        if {$slack < 0} {
            incr ::faults
            lappend ::notes [format "%s: %s slack %.1f ps from %s to %s" $label \
                [expr {$side eq "max" ? "setup" : "hold"}] $slack $from $to]
        }
    }
    puts $line
}

proc tile_pins {tile patterns} {
    set pins {}
    foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet [get_full_name $tile]/$pattern]]
    }
    return $pins
}

# HOPS
# A hop ends in the tile whose west pins it crosses. The LLR chain enters the
# first tile as a constant, so only the sample chain reaches it from the top.
set notes {}
puts [format "%-30s %10s %10s" "$env(MODE) $env(CORNER), slack in ps" setup hold]
set last [expr {[llength $tiles] - 1}]
for {set index 0} {$index <= $last} {incr index} {
    set tile [lindex $tiles $index]
    set from [expr {$index == 0 ? "top" : "tile [expr {$index - 1}]"}]
    judge "sample hop $from -> tile $index" [list -through [tile_pins $tile {sample_in_*}]]
    if {$index > 0} {
        judge "LLR hop $from -> tile $index" [list -through [tile_pins $tile {llr_in_*}]]
    }
}
judge "LLR hop tile $last -> top" [list -through [tile_pins [lindex $tiles $last] {llr_out_*}]]

# SOUTH EDGE OF THE TILES
set resets {}
set flags {}
foreach tile $tiles {
    set resets [concat $resets [tile_pins $tile rst_n]]
    set flags [concat $flags [tile_pins $tile overrun]]
}
judge "reset into the tiles" [list -through $resets]
judge "overrun out of the tiles" [list -through $flags]

# MACRO PORTS
judge "macro inputs" [list -from [get_ports {in_*}]]
judge "macro outputs" [list -to [get_ports {out_*}]]
judge "reset port" [list -from [get_ports rst_n]]
judge "overrun port" [list -to [get_ports err_overrun]]
judge "scan inputs" [list -from [get_ports {scan_en scan_in*}]] [expr {$env(MODE) eq "func"}]
judge "scan outputs" [list -to [get_ports {scan_out*}]] [expr {$env(MODE) eq "func"}]

# EVERY ENDPOINT
judge "all paths" {}

foreach note $notes {
    puts "fault: $note"
}
if {$faults > 0} {
    puts "FLAT TIMING FAIL: $faults faults in $env(MODE) at $env(CORNER)"
    exit 1
}
puts "FLAT TIMING PASS: $env(MODE) at $env(CORNER)"
