set folder [expr {[info exists env(HANDOFF)] ? $env(HANDOFF) : "handoff"}]
set rows 5
set corners {SS TT FF}

# TARGETS
# The period, the outside shares of the port budgets and the chip's margins, in ps
set period 1000.0
set input_budget 445.0
set output_budget 555.0
set setup_uncertainty 33.0
set hold_uncertainty 8.0
set derate 0.05
set insertion_limit 595.0

# The channel left under each instance for the chip's wires to its south pins,
# in um (integration notes, section Placement in the array). At 0 the
# instances abut.
set channel [expr {[info exists env(CHANNEL)] ? $env(CHANNEL) : 8.64}]
set access_depth 0.5

set faults {}

# The first faults are printed, the rest only counted.
proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 40} {
        puts "fault: $text"
    }
}

proc stop {text} {
    puts "ARRAY TRIAL FAIL: $text"
    exit 1
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# INPUTS
foreach name {TECH_LEF CELL_LEFS LIBS_SS LIBS_TT LIBS_FF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach file [concat $env(TECH_LEF) $env(CELL_LEFS) $env(LIBS_SS) $env(LIBS_TT) $env(LIBS_FF)] {
    if {![file readable $file]} {
        stop "$file is missing"
    }
}
foreach name [list mlse_top.lef pin_order.csv {*}[lmap corner $corners {string cat mlse_top_$corner.lib}]] {
    if {![file readable [file join $folder $name]]} {
        stop "the hand-off folder $folder has no $name"
    }
}

# PIN ORDER
set order {}
set stream [open [file join $folder pin_order.csv]]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match block,* $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        close $stream
        stop "pin_order.csv has a line that does not parse: $line"
    }
    lassign $fields block edge slot layer offset pin
    if {$block eq "mlse_top" && [regexp {^(in|out)_} $pin]} {
        dict set order $pin [list $edge $layer $offset]
    }
}
close $stream
if {[dict size $order] == 0} {
    stop "pin_order.csv lists no in_* or out_* pin of mlse_top"
}

# ABSTRACTS
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef [file join $folder mlse_top.lef]
set db [ord::get_db]
set master [$db findMaster mlse_top]
if {$master eq "NULL"} {
    stop "mlse_top.lef holds no mlse_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# ARRAY OF FIVE
# Rows are numbered from the north. Each instance sits one macro height and
# one channel below the one before, unmirrored, as the chip stacks them.
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip mlse_array]
set pitch [expr {$height + round($channel * $dbu)}]
set instances {}
for {set row 0} {$row < $rows} {incr row} {
    set inst [odb::dbInst_create $block $master row_$row]
    $inst setOrient R0
    $inst setLocation 0 [expr {($rows - 1 - $row) * $pitch}]
    $inst setPlacementStatus FIRM
    lappend instances $inst
}

# OUTLINES
for {set row 0} {$row < $rows - 1} {incr row} {
    set north [[lindex $instances $row] getBBox]
    set south [[lindex $instances $row+1] getBBox]
    if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]} {
        fault "rows $row and [expr {$row + 1}] are not aligned east to west"
    }
    set gap [expr {[$north yMin] - [$south yMax]}]
    if {$gap != $pitch - $height} {
        fault "rows $row and [expr {$row + 1}] [expr {$gap >= 0 ? "leave a gap" : "overlap"}] of [um [expr {abs($gap)}]] um"
    }
}
puts "array: $rows rows of mlse_top, [um $width] x [um $height] um, pitch [um $pitch] um, channel [um [expr {$pitch - $height}]] um"

# SHAPES
# Every pin and obstruction box of every instance, as {layer x1 y1 x2 y2 owner}.
set shapes {}
foreach inst $instances {
    if {[$inst getOrient] ne "R0"} {
        stop "[$inst getName] is not at R0"
    }
    lassign [$inst getLocation] x y
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list $box "[$mterm getName] pin"]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend boxes [list $box obstruction]
    }
    set own {}
    foreach entry $boxes {
        lassign $entry box what
        set layer [expr {[$box isVia] ? "via [[$box getTechVia] getName]" : [[$box getTechLayer] getName]}]
        lappend own [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] "[$inst getName] $what"]
    }
    lappend shapes $own
}

# OVERLAPS
# Only shapes that touch the extent of the other instance can overlap it,
# so each pair of instances compares those alone.
proc extent {boxes} {
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
    return [list $x1 $y1 $x2 $y2]
}

proc touching {boxes area} {
    lassign $area x1 y1 x2 y2
    return [lmap box $boxes {
        expr {[lindex $box 3] >= $x1 && [lindex $box 1] <= $x2 && [lindex $box 4] >= $y1 && [lindex $box 2] <= $y2 ? $box : [continue]}
    }]
}

set compared 0
set overlaps 0
for {set first 0} {$first < $rows} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $rows} {incr second} {
        set one [lindex $shapes $first]
        set two [lindex $shapes $second]
        set near_one [touching $one [extent $two]]
        set near_two [touching $two [extent $one]]
        foreach a $near_one {
            lassign $a layer ax1 ay1 ax2 ay2 owner_a
            foreach b $near_two {
                lassign $b other bx1 by1 bx2 by2 owner_b
                if {$layer ne $other} {
                    continue
                }
                incr compared
                if {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)} {
                    incr overlaps
                    fault "$owner_a overlaps $owner_b on $layer"
                }
            }
        }
    }
}
puts "overlaps: [llength [join $shapes]] shapes, $compared pairs on one layer near a neighbour, $overlaps overlapping"

# SOUTH PIN ACCESS
# The abstract obstructs every layer over the outline, so the chip reaches a
# south pin only from below the macro. The strip under each south pin must be
# free of every other instance's shapes for the depth of a via stack.
set south_pins 0
set blocked 0
set depth [expr {round($access_depth * $dbu)}]
foreach inst $instances own $shapes {
    lassign [$inst getLocation] x y
    foreach shape $own {
        lassign $shape layer x1 y1 x2 y2 owner
        lassign $owner name pin kind
        if {$kind ne "pin" || $y1 != $y} {
            continue
        }
        incr south_pins
        foreach other $shapes {
            if {$other eq $own} {
                continue
            }
            set hits [touching $other [list [expr {$x1 + 1}] [expr {$y - $depth}] [expr {$x2 - 1}] [expr {$y - 1}]]]
            if {[llength $hits] > 0} {
                incr blocked
                fault "south pin $pin of $name faces [lindex $hits 0 end] on [lindex $hits 0 0] within [um $depth] um"
                break
            }
        }
    }
}
puts "south pins: $south_pins in $rows rows, $blocked with no free access from the south"

# STRAIGHT BUSES
# Every in_* pin of the stack must lie on one north-south line at the west
# edge and every out_* pin on one line at the east edge, so that the demux
# and the decoder reach all five instances without a jog. Within an
# instance, each pin must sit at its pin-order offset above one common base,
# which is the same in every row.
set lines {}
set heights {}
foreach inst $instances own $shapes {
    lassign [$inst getLocation] x y
    foreach shape $own {
        lassign $shape layer x1 y1 x2 y2 owner
        lassign $owner name pin kind
        if {$kind ne "pin" || ![dict exists $order $pin]} {
            continue
        }
        lassign [dict get $order $pin] edge order_layer offset
        set side [expr {[string match in_* $pin] ? "in" : "out"}]
        if {$side eq "in" && ($edge ne "west" || $x1 != $x)} {
            fault "$pin of $name is not on the west edge"
        }
        if {$side eq "out" && ($edge ne "east" || $x2 != $x + $width)} {
            fault "$pin of $name is not on the east edge"
        }
        if {$layer ne $order_layer} {
            fault "$pin of $name is on $layer, the pin order has $order_layer"
        }
        dict lappend lines $side [list "$x1 $x2" $pin $name]
        set base [expr {$y1 + $y2 - 2 * $y - 2 * round($offset * $dbu)}]
        dict lappend heights $base [list $pin $name]
    }
}

foreach side {in out} {
    if {![dict exists $lines $side]} {
        stop "the abstract has no ${side}_* pin of the pin order"
    }
    set counts {}
    foreach entry [dict get $lines $side] {
        dict incr counts [lindex $entry 0]
    }
    set common [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
    foreach entry [dict get $lines $side] {
        lassign $entry span pin name
        if {$span ne $common} {
            fault "straight bus: $pin of $name leaves the ${side}_* line at x [um [lindex $span 0]]..[um [lindex $span 1]] um"
        }
    }
    puts "${side}_* line: [llength [dict get $lines $side]] pins at x [um [lindex $common 0]]..[um [lindex $common 1]] um"
}

# Heights are kept doubled in DBU, so that a pin centre stays whole.
set common [lindex [lsort -integer -stride 2 -index 1 -decreasing [dict map {base pins} $heights {llength $pins}]] 0]
set worst 0
dict for {base pins} $heights {
    set mismatch [expr {($base - $common) / 2.0}]
    set worst [expr {max($worst, abs($mismatch))}]
    if {$base == $common} {
        continue
    }
    foreach entry $pins {
        lassign $entry pin name
        fault [format "straight bus: %s of %s lies %.3f um %s of its pin-order offset" $pin $name \
                   [expr {abs($mismatch) / $dbu}] [expr {$mismatch > 0 ? "north" : "south"}]]
    }
}
set checked [llength [join [dict values $heights]]]
puts [format "matched offsets: %d pins in %d rows against the pin order, base %.3f um, worst offset mismatch %.3f um" \
          $checked $rows [expr {$common / 2.0 / $dbu}] [expr {$worst / $dbu}]]
if {$checked != $rows * [dict size $order]} {
    fault "the abstract has [expr {$checked / $rows}] of the [dict size $order] in_* and out_* pins of the pin order"
}

# The timing part links netlists of its own.
odb::dbChip_destroy $chip

# TIMING VIEWS
# One scene a corner, each with the kit's libraries and the macro's own view.
define_corners {*}[lmap corner $corners {string tolower $corner}]
set views {}
foreach corner $corners {
    set scene [string tolower $corner]
    foreach lib $env(LIBS_$corner) {
        read_liberty -corner $scene $lib
    }
    set before [get_libs *]
    read_liberty -corner $scene [file join $folder mlse_top_$corner.lib]
    set library [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : $lib}}]
    set cell [lindex [get_lib_cells -quiet [get_name $library]/mlse_top] 0]
    if {$cell eq ""} {
        stop "mlse_top_$corner.lib holds no mlse_top"
    }
    dict set views $corner $cell
}

# Every port of the abstract has a pin in each view. Inputs carry setup and
# hold checks to clk, outputs an arc from clk, and clk its insertion.
set ports [lmap mterm [$master getMTerms] {$mterm getName}]
foreach corner $corners {
    set cell [dict get $views $corner]
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
        dict set arcs "$from [get_name [$arc_set to]]" [$arc_set role] 1
    }
    set missing 0
    foreach port $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
            incr missing
            fault "mlse_top_$corner.lib has no pin $port"
        }
    }
    set inputs {0 0}
    set outputs {0 0}
    foreach port $ports {
        if {[string match in_* $port]} {
            lset inputs 1 [expr {[lindex $inputs 1] + 1}]
            set found 1
            foreach role {setup hold} {
                if {![dict exists $arcs "clk $port" $role]} {
                    set found 0
                    fault "mlse_top_$corner.lib has no $role check from clk to $port"
                }
            }
            lset inputs 0 [expr {[lindex $inputs 0] + $found}]
        } elseif {[string match out_* $port]} {
            lset outputs 1 [expr {[lindex $outputs 1] + 1}]
            if {[dict exists $arcs "clk $port" "Reg Clk to Q"]} {
                lset outputs 0 [expr {[lindex $outputs 0] + 1}]
            } else {
                fault "mlse_top_$corner.lib has no arc from clk to $port"
            }
        }
    }
    foreach role {"min clock tree path" "max clock tree path"} {
        if {![dict exists $arcs "clk clk" $role]} {
            fault "mlse_top_$corner.lib has no $role on clk"
        }
    }
    puts "view $corner: [expr {[llength $ports] - $missing}] of [llength $ports] ports with a pin, [join $inputs " of "] in_* with setup and hold, [join $outputs " of "] out_* with clock to output"
    if {$missing > 0} {
        stop "mlse_top_$corner.lib lacks $missing pins of the abstract, so the chip cannot be linked"
    }
}

# INSERTION
# The macro alone on the chip clock, so that the latency report shows its
# own insertion.
set stream [open array_context.v w]
puts $stream "module array_context (clk);\n  input clk;\n  mlse_top macro (.clk(clk));\nendmodule"
close $stream
read_verilog array_context.v
link_design array_context
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set insertion {}
foreach corner $corners {
    with_output_to_variable text {report_clock_latency -include_internal_latency -scene [string tolower $corner]}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> least most] || $least <= 0 || $most < $least} {
        stop "no clock insertion of mlse_top is reported at $corner"
    }
    if {$most > $insertion_limit} {
        fault [format "the insertion at %s is %.1f ps, over %.0f ps" $corner $most $insertion_limit]
    }
    dict set insertion $corner [expr {($least + $most) / 2.0}]
    puts [format "insertion %s: %.1f to %.1f ps, chip registers at %.1f ps" $corner $least $most [dict get $insertion $corner]]
}

# CHIP NETLIST
# One macro, a demux register on every in_* pin and a decoder register on
# every out_* pin, all on the one chip clock.
set buses {}
foreach port $ports {
    if {[regexp {^(in|out)_} $port]} {
        regexp {^(\w+)(\[\d+\])?$} $port -> bus bit
        dict lappend buses $bus $port
    }
}
set flop DFFHQNx1_ASAP7_75t_L
set declarations {}
set connections [list ".clk(clk)"]
set registers {}
dict for {bus bits} $buses {
    set net [expr {[string match in_* $bus] ? "to_$bus" : "from_$bus"}]
    set range ""
    if {[regexp {\[\d+\]$} [lindex $bits 0]]} {
        set range "\[[tcl::mathfunc::max {*}[lmap port $bits {regsub {.*\[(\d+)\]$} $port {\1}}]]:0\] "
    }
    lappend declarations "  wire $range$net;"
    lappend connections ".$bus\($net\)"
    foreach port $bits {
        set wire [string map [list $bus $net] $port]
        set name [string map {\[ _ \] {}} $port]
        if {[string match in_* $bus]} {
            lappend registers "  $flop demux_$name (.CLK(clk), .QN($wire));"
        } else {
            lappend registers "  $flop decoder_$name (.CLK(clk), .D($wire));"
        }
    }
}
set stream [open array_chip.v w]
puts $stream "module array_chip (clk);\n  input clk;"
puts $stream [join $declarations \n]
puts $stream "  mlse_top macro ([join $connections {, }]);"
puts $stream [join $registers \n]
puts $stream endmodule
close $stream
read_verilog array_chip.v
link_design array_chip

# CHIP CONSTRAINTS
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# The chip derates cell and net delays once. The views' check arcs carry
# their derates already, so cell checks are left alone. The budget wires
# stand for the outside shares exactly as the specification gives them, so
# they are not derated either.
set_timing_derate -early -cell_delay [expr {1 - $derate}]
set_timing_derate -early -net_delay [expr {1 - $derate}]
set_timing_derate -late -cell_delay [expr {1 + $derate}]
set_timing_derate -late -net_delay [expr {1 + $derate}]
set budget_nets [get_nets {to_* from_*}]
set_timing_derate -early -net_delay 1.0 $budget_nets
set_timing_derate -late -net_delay 1.0 $budget_nets

# The port budgets count from the mean clock arrival at the macro's
# registers, so the chip clocks its own registers there: the macro's clk pin
# at 0 and each chip register one insertion later.
set in_pins [get_pins macro/in_*]
set out_pins [get_pins macro/out_*]
foreach corner $corners {
    set scene [string tolower $corner]
    foreach pin [get_pins {demux_*/CLK decoder_*/CLK}] {
        set_assigned_delay -net -scene $scene -from [get_ports clk] -to $pin [dict get $insertion $corner]
    }
    foreach pin $in_pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set_assigned_delay -net -scene $scene -max -from $driver -to $pin $input_budget
        set_assigned_delay -net -scene $scene -min -from $driver -to $pin 0
    }
    foreach pin $out_pins {
        set load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set_assigned_delay -net -scene $scene -max -from $pin -to $load $output_budget
        set_assigned_delay -net -scene $scene -min -from $pin -to $load 0
    }
}

# TIMING THROUGH THE VIEWS
puts [format "%-6s %-6s %-6s %6s %12s  %s" ports corner check paths "worst (ps)" "at"]
foreach {corner side} {SS max SS min FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach group {in out} pins [list $in_pins $out_pins] {
        set paths [find_timing_paths -through $pins -path_delay $side -scene [string tolower $corner] \
                       -group_path_count 10000 -endpoint_path_count 1]
        set reached {}
        set worst ""
        set where ""
        foreach path $paths {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            dict set reached $endpoint 1
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where $endpoint
            }
        }
        set count [dict size $reached]
        if {$count == 0} {
            fault "no $check path through the ${group}_* pins at $corner"
            continue
        }
        if {$count != [llength $pins]} {
            fault "$check at $corner reaches $count of the [llength $pins] ${group}_* pins"
        }
        if {$worst < 0} {
            fault [format "%s at %s through the %s_* pins is %.1f ps at %s" $check $corner $group $worst $where]
        }
        puts [format "%-6s %-6s %-6s %6d %12.1f  %s" ${group}_* $corner $check $count $worst $where]
    }
}

if {[llength $faults] > 0} {
    puts "ARRAY TRIAL FAIL: [llength $faults] faults"
    exit 1
}
puts "ARRAY TRIAL PASS: $rows stacked instances, views at [join $corners {, }], port budgets met"
