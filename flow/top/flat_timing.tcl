# LIBRARIES AND CORNERS
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# FLAT MACRO
# The routed netlists of both levels, and the extracted parasitics of each
# level, the tile's once for every copy. The timer links them without the
# LEF, so that the tile hierarchy stays and read_spef -path finds each copy.
read_verilog $env(TILE_NETLIST)
read_verilog $env(OUT)/final.v
link_design mlse_top

set tiles {}
foreach cell [get_cells -filter "ref_name == mlse_tile" *] {
    regexp {gen_tile\[(\d+)\]} [get_full_name $cell] -> index
    lappend tiles [list $index $cell]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $env(TILE_SPEF)
}
read_spef $env(OUT)/final.spef

set ::scan_enable_free 0
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]

# WHOLE MACRO
foreach scene {ss ff} {
    puts "SCENE $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format end
}

# CHAIN HOPS
# Every hop, setup at SS and hold at FF, through the west pins of the tile
# that captures it, and the last one through the east pins of the last tile.
proc hop_slack {pins side scene} {
    set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts [format "%-26s %12s %12s" "flat hop" "setup SS" "hold FF"]
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set tile [get_full_name [lindex $tiles $index]]
    set from [expr {$index == 0 ? "top" : "tile [expr {$index - 1}]"}]
    foreach {chain pattern} {sample sample_in_* LLR llr_in_*} {
        if {$index == 0 && $chain eq "LLR"} {
            continue
        }
        set pins [get_pins $tile/$pattern]
        puts [format "%-26s %12s %12s" "$chain $from -> tile $index" [hop_slack $pins max ss] [hop_slack $pins min ff]]
    }
}
set last [get_full_name [lindex $tiles end]]
set pins [get_pins $last/llr_out_*]
puts [format "%-26s %12s %12s" "LLR tile [expr {[llength $tiles] - 1}] -> top" [hop_slack $pins max ss] [hop_slack $pins min ff]]

# REGISTER CLOCK
# Arrival at the registers of the macro, the tiles' own counted by a sample of
# about a hundred clock pins each, and the step between the mean arrivals of
# neighbouring tiles. Spare flops of either level have no clock.
source [file dirname [info script]]/clock_report.tcl
set samples [lrepeat [llength $tiles] {}]
set top_pins {}
set count 0
foreach pin [all_registers -clock_pins] {
    if {[regexp {(^|/)spare_g\d\d_} [get_full_name $pin]]} continue
    if {[regexp {^gen_tile\[(\d+)\]} [get_full_name $pin] -> index]} {
        if {[incr count] % 67 == 0} {
            lset samples $index [concat [lindex $samples $index] [list $pin]]
        }
    } else {
        lappend top_pins $pin
    }
}
foreach scene {ss ff} {
    set means {}
    set middles {}
    foreach sample $samples {
        set late {}
        foreach pin $sample {
            lassign [arrival $pin $scene] early later
            lappend late $later
            lappend middles [expr {($early + $later) / 2.0}]
        }
        lappend means [mean $late]
    }
    set top {}
    foreach pin $top_pins {
        lassign [arrival $pin $scene] early later
        lappend top $later
        lappend middles [expr {($early + $later) / 2.0}]
    }
    set neighbour 0.0
    for {set i 1} {$i < [llength $means]} {incr i} {
        set neighbour [expr {max($neighbour, abs([lindex $means $i] - [lindex $means [expr {$i - 1}]]))}]
    }
    puts [format "flat clock %s: tile register means %.1f to %.1f ps late, neighbour step at most %.1f ps, top registers %.1f to %.1f ps late" \
              $scene [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $neighbour \
              [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]]
    puts [format "flat clock %s: midpoint arrival %.1f to %.1f ps over the sampled registers, skew %.1f ps" $scene \
              [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
              [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
}
report_clock_latency -scene ss
report_clock_latency -scene ff
