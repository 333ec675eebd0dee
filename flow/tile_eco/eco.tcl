# DESIGN
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db $::env(START)
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The database escapes the brackets of flattened names, so that they are not
# taken for bus bits.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Edits of release 1.2 nets are collected, so that exactly these are routed again.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

# RELEASE 1.2 CELLS
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ROUTING SESSION
# The router takes the edits from here on as changes to the routed layout.
global_route -start_incremental

# REGISTER RECORD
# A resynthesis keeps register names, not gate or net names. The record of
# the 1.2 synthesis gives the instance of each register bit of the RTL and the
# pin that carries it. Layout swapped every flop for a scan flop of the same
# name that drives QN alone.
set record {}
set file [open $::env(REGISTERS)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] source fate instance pin polarity
    if {$fate eq "kept"} {
        dict set record $source [list [database_name $instance] $pin $polarity]
    }
}
close $file

proc register_inst {source} {
    global record block
    if {![dict exists $record $source]} {
        error "register $source is not kept in the register record"
    }
    lassign [dict get $record $source] name pin polarity
    if {$pin ne "QN" || $polarity ne "inverted"} {
        error "register $source is carried by $pin ($polarity), where the added logic reads QN"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $source: no instance $name in the layout"
    }
    return $inst
}

# PORTS OF THE ADDED LOGIC
# Each input reads the QN net of a register bit, or a tile_index port.
set port_nets {}
foreach {port register width offset} {
    reset_qn             reset_q                              1 0
    valid_qn             u_sample_chain.valid_q               1 0
    type_qn              u_sample_chain.type_q                1 0
    tile_qn              u_sample_chain.tile_q                4 0
    beat_qn              u_sample_chain.beat_q                2 0
    scale_qn             u_sample_chain.data_q                3 64
    address_valid_qn     u_tile_sequencer.address_valid_q     1 0
    address_t_qn         u_tile_sequencer.address_t_q         6 0
    sample_valid_qn      u_tile_sequencer.sample_valid_q      1 0
    sample_t_qn          u_tile_sequencer.sample_t_q          6 0
    back_metric_valid_qn u_tile_sequencer.back_metric_valid_q 1 0
    back_metric_t_qn     u_tile_sequencer.back_metric_t_q     6 0
} {
    if {$width == 1} {
        dict set port_nets $port [[[register_inst $register] findITerm QN] getNet]
        continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        set inst [register_inst "$register\[[expr {$bit + $offset}]\]"]
        dict set port_nets "$port\[$bit\]" [[$inst findITerm QN] getNet]
    }
}

# Every port of the tile reaches its logic through a buffer of its own.
for {set bit 0} {$bit < 4} {incr bit} {
    set port_net [[$block findBTerm "tile_index\[$bit\]"] getNet]
    set buffers [$port_net getITerms]
    if {[llength $buffers] != 1 || ![string match BUF* [[[[lindex $buffers 0] getInst] getMaster] getName]]} {
        error "tile_index\[$bit\] has no buffer of its own"
    }
    dict set port_nets "tile_index\[$bit\]" [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
}

# LLR TREES
# Parities of the paths from a net through buffers and inverters to the
# entries, or -1 where a load lies elsewhere.
proc entry_parities {net entries} {
    set parities {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $entries [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend parities 0
        } elseif {[is_repeater $inst]} {
            set below [entry_parities [[$inst findITerm Y] getNet] $entries]
            if {$below eq "-1"} {
                return -1
            }
            foreach parity $below {
                lappend parities [expr {$parity ^ [inverts $inst]}]
            }
        } else {
            return -1
        }
    }
    return [lsort -unique $parities]
}

# The loads of a shared net that lead to the entries alone, with the parity
# from the net to them.
proc entry_roots {net entries parity} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $entries [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend roots [list $iterm $parity]
        } elseif {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            set below [entry_parities $output $entries]
            set flip [expr {$parity ^ [inverts $inst]}]
            if {$below eq "-1"} {
                lappend roots {*}[entry_roots $output $entries $flip]
            } elseif {[llength $below]} {
                lappend roots [list $iterm [expr {$flip ^ [lindex $below 0]}] $below]
            }
        }
    }
    return $roots
}

proc bit_entries {bit} {
    set entries {}
    for {set entry 0} {$entry < 48} {incr entry} {
        set inst [register_inst "u_reversal_buffer.gen_entry\[$entry\].value_q\[$bit\]"]
        dict set entries [$inst getName] $inst
    }
    return $entries
}

# Buffers and inverters below a net.
proc tree_repeaters {net} {
    set repeaters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst {*}[tree_repeaters [[$inst findITerm Y] getNet]]
        }
    }
    return $repeaters
}

# LLR CUTS
# Each LLR bit reaches its 48 reversal buffer entries through buffers and
# inverters. The first gate above them that is neither drives the bit. Where
# the driver's net leads to the entries alone, the driver moves to a net of
# its own into the scaler, which drives the old net with its whole tree. The
# sign bits also feed the LLR unit's own saturation gates, so there only the
# branches that lead to the entries alone move to the scaled bit, and the
# driver keeps the rest. Every moved branch must carry the bit uninverted.
set tree_cells {}
for {set bit 0} {$bit < 12} {incr bit} {
    set entries [bit_entries $bit]
    set drivers {}
    dict for {name inst} $entries {
        set driver [net_driver [[$inst findITerm D] getNet]]
        while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL"} {
            error "LLR bit $bit: entry $name is not driven by a gate"
        }
        dict set drivers [[$driver getInst] getName] $driver
    }
    if {[dict size $drivers] != 1} {
        error "LLR bit $bit has [dict size $drivers] drivers: [dict keys $drivers]"
    }
    set driver [lindex [dict values $drivers] 0]
    set driver_net [$driver getNet]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"

    set parities [entry_parities $driver_net $entries]
    if {$parities eq "0"} {
        set input [odb::dbNet_create $block "llr_scale_in_$bit"]
        $driver disconnect
        $driver connect $input
        dict set port_nets "llr_in\[$bit\]" $input
        dict set port_nets "llr_out\[$bit\]" $driver_net
        puts "eco: LLR bit $bit, driver $driver_name, net [$driver_net getName] with its whole tree moves to the scaled bit"
        foreach inst [tree_repeaters $driver_net] {
            dict set tree_cells [$inst getName] $bit
        }
        continue
    }
    if {$parities ne "-1"} {
        error "LLR bit $bit reaches its entries inverted from $driver_name"
    }
    set output [odb::dbNet_create $block "llr_scale_out_$bit"]
    set moved {}
    foreach root [entry_roots $driver_net $entries 0] {
        lassign $root iterm parity below
        if {$parity != 0 || [llength $below] > 1} {
            error "LLR bit $bit: [[$iterm getInst] getName] carries the bit inverted"
        }
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach inst [tree_repeaters $output] {
        dict set tree_cells [$inst getName] $bit
    }
    dict set port_nets "llr_in\[$bit\]" $driver_net
    dict set port_nets "llr_out\[$bit\]" $output
    puts "eco: LLR bit $bit, driver $driver_name keeps its other loads, branches [join $moved {, }] move to the scaled bit"
}

# Each bit's entries must now hang on its scaled net alone, uninverted.
for {set bit 0} {$bit < 12} {incr bit} {
    if {[entry_parities [dict get $port_nets "llr_out\[$bit\]"] [bit_entries $bit]] ne "0"} {
        error "LLR bit $bit: the scaled net does not reach its 48 entries alone and uninverted"
    }
}

# ADDED CELLS
# The netlist of the added logic is read as text, a cell a statement with
# its pins by name. Flops keep their names, which are those of the patched
# RTL's synthesis, and become scan flops. Other cells and nets take the
# prefix scale_.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file

set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set added {}
set flops {}
set nets {}
foreach {statement master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    if {$master eq "module"} continue
    set name [string trimleft $name \\]
    if {[string match DFF* $master]} {
        set inst [odb::dbInst_create $block $scan_master [database_name $name]]
        lappend flops $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] "scale_[string trim $name _]"]
    }
    if {$inst eq "NULL"} {
        error "cell $name ($master) cannot be added"
    }
    lappend added $inst
    foreach {connection pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        if {$net_name eq "clk"} continue
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $nets $net_name]} {
            set net [dict get $nets $net_name]
        } elseif {![regexp {^_\d+_$} $net_name]} {
            error "port $net_name of the added logic has no net in the layout"
        } else {
            set net [odb::dbNet_create $block "scale_[string trim $net_name _]"]
            dict set nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "eco: [llength $added] cells added, [llength $flops] of them flops, [dict size $nets] nets"

# FILL
# Fill is taken out for the new cells and put back where they leave room.
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DECAP|FILLER)} $master]} {
        lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# CLOCK LEAVES AND SCAN ENABLE NETS
# The new flops load through enable muxes of their own, as the taps do, and
# no 1.2 clock gate has one of their enables, so they hang on leaves of the
# ungated tree. Each leaf is known by the flops that it clocks, and each net
# of the scan_en tree by the scan flops that it enables.
set leaves {}
set clock_nets [list [[$block findBTerm clk] getNet]]
while {[llength $clock_nets]} {
    set clock_nets [lassign $clock_nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend clock_nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend leaves [$net getName] $inst
        }
    }
}

set enable_nets {}
set nets_left [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets_left]} {
    set nets_left [lassign $nets_left net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets_left [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            dict lappend enable_nets [$net getName] $inst
        }
    }
}

# Nearest of a set of nets, each known by its cells, with that cell.
proc nearest {place groups} {
    set best ""
    dict for {name cells} $groups {
        foreach cell $cells {
            set gap [distance $place [center $cell]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $name $cell]
            }
        }
    }
    return $best
}

# STARTING PLACES
# An added cell is drawn to the driver of each 1.2 net that it reads, to the
# loads of each 1.2 net that it drives, and to the added cells on its nets.
# Rounds of averaging settle the cells that are wired to each other alone.
set fixed_points {}
set neighbours {}
foreach inst $added {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[lsearch -exact $added $other_inst] >= 0} {
                lappend others $other_inst
            } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                lappend points [center $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set fixed_points $inst $points
    dict set neighbours $inst $others
}

set core [$block getCoreArea]
set places {}
foreach inst $added {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc settle {rounds} {
    global added places fixed_points neighbours
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $added {
            set points [dict get $fixed_points $inst]
            foreach other [dict get $neighbours $inst] {
                lappend points [dict get $places $other]
            }
            if {![llength $points]} continue
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            dict set places $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
}
settle 50

# A flop gets the leaf that is nearest to where its logic draws it, and
# stands by that leaf's nearest flop, so that its clock wire stays short. Its
# logic then settles around it.
set flop_leaves {}
foreach flop $flops {
    lassign [nearest [dict get $places $flop] $leaves] gap leaf sink
    dict set flop_leaves $flop $leaf
    dict set fixed_points $flop [lrepeat 8 [center $sink]]
}
settle 50

foreach inst $added {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# LEGAL PLACES
# Every 1.2 cell is locked, so that only the added cells move into free sites.
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst $added {
    set moved [expr {max($moved, [distance [center $inst] [dict get $places $inst]])}]
}
puts [format "eco: added cells placed, at most %.2f um from their starting places" [expr {double($moved) / $dbu}]]

# CLOCK, SCAN AND SCAN ENABLE
# A flop joins its chain right behind the nearest flop of its leaf, so that
# its shift hop in has no skew. SDFHx1 shifts through QN, so the flop inverts
# like every other stage of the chain.
foreach flop $flops {
    set leaf [dict get $flop_leaves $flop]
    set leaf_net [$block findNet $leaf]
    [$flop findITerm CLK] connect $leaf_net
    touch $leaf_net

    lassign [nearest [center $flop] [dict create $leaf [dict get $leaves $leaf]]] gap leaf neighbour
    set previous [[$neighbour findITerm QN] getNet]
    set next ""
    foreach iterm [$previous getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        error "[$neighbour getName] ends its chain, so [$flop getName] cannot follow it"
    }
    $next disconnect
    [$flop findITerm SI] connect $previous
    $next connect [[$flop findITerm QN] getNet]
    touch $previous
    dict lappend leaves $leaf $flop

    lassign [nearest [center $flop] $enable_nets] enable_gap enable_name
    [$flop findITerm SE] connect [$block findNet $enable_name]
    puts [format "eco: %s on clock leaf %s, %.2f um from %s, which it follows in its chain; scan_en from %s" \
        [$flop getName] $leaf [expr {double($gap) / $dbu}] [$neighbour getName] $enable_name]
}

# ROUTE
# Nets of the added cells and 1.2 nets that lost a pin are routed again, and
# no other wire is taken up.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
global_route -end_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
detailed_route -output_drc 5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > 5_3_eco.unrepaired.txt

# REPAIR
# The added cells and the buffers and inverters of the moved LLR trees may
# change, and every other 1.2 cell, the clock tree's among them, is held and
# locked. The scaler lengthens the reversal writes by more than the 1.2 trees
# leave, so the trees take larger cells. Hold keeps a few picoseconds inside
# the tile, as in the 1.2 ECO stage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}
set setup_target 25.0
set hold_target 5.0
set held 0
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $tree_cells $name]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        incr held
    }
}
puts "eco: $held cells of release 1.2 held, [dict size $tree_cells] tree cells free"

proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [sta::format_time [sta::worst_slack_cmd max] 3]
    set hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]
    puts "eco: round $round, setup $setup_slack ps, hold $hold_slack ps"
    if {$setup_slack >= $setup_target && $hold_slack >= $hold_target} break

    set before [cell_states]
    global_route -start_incremental
    repair_design
    if {$setup_slack < $setup_target} {
        repair_timing -setup -setup_margin [expr {$setup_target + 5}] -skip_cell_moves
    }
    if {$hold_slack < $hold_target} {
        repair_timing -hold -hold_margin [expr {$hold_target + 2}]
    }

    detailed_placement
    global_route -end_incremental

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
                touch $net
            }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round routes [dict size $changed] nets again"
    detailed_route -output_drc 5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
    extract_parasitics -for_timing
}
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus $status
    }
}

# FILL AGAIN
# The removed fill goes back where it stood, but where an added, moved or
# resized cell stands now, and the gaps beside those are filled anew.
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]
        && [dict get $start_places $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lappend boxes [$inst getBBox]
}
set restored 0
foreach cell $fill {
    lassign $cell name master location orient
    set master [$db findMaster $master]
    lassign $location x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
        if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
puts "eco: [llength $fill] fill cells taken out, $restored put back"
global_connect
check_placement -verbose

# Fill beside routed wires can break their spacing, so the router checks the
# layout once more and mends what it finds.
detailed_route -output_drc 5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# RESULTS
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef 5_3_eco.spef
read_spef 5_3_eco.spef
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 5_3_eco.paths.txt
report_checks -path_delay min -group_path_count 5 > 5_3_eco.hold.txt

puts "eco: [dict size $touched] nets routed again in all"

# CHANGES TO RELEASE 1.2
# Every 1.2 cell that the ECO resized, moved or removed, for the frozen
# check's exceptions, and the count of added cells by kind.
set changes [open 5_3_eco.changes.txt w]
dict for {name place} $start_places {
    if {[regexp {^(DECAP|FILLER)} [lindex $place 0]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $changes "removed $name [lindex $place 0]"
        continue
    }
    lassign $place master location orient
    if {[[$inst getMaster] getName] ne $master} {
        puts $changes "resized $name $master [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts $changes "moved $name [$inst getLocation]"
    }
}
set kinds {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
    dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
    puts $changes "added $count $master"
}
close $changes

# CHECKPOINT
write_db 5_3_eco.odb
write_def 5_3_eco.def
