source $::env(FLOW_HOOKS)/options.tcl

# DESIGN
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 5_3_eco.odb
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef 5_4_power_recovery.before.spef
read_spef 5_4_power_recovery.before.spef
report_worst_slack -max
report_worst_slack -min
set hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]

# BOUNDS
# A cell may lose delay margin only while every path through it keeps the
# setup bound at SS and the hold floor at FF. The specification derives both.
set setup_bound 16.0
set hold_floor 10.0

# FORWARD CLASSES
# Every cell in the data cone of a forward step register or a P stage
# register stays as it is. The cone is walked back from the D pins through
# combinational cells to registers, gates and ports.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set protected {}
set pending {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![string match u_forward_acs.* $name] && ![string match u_branch_precompute.* $name]} continue
    dict set protected $name 1
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        lappend pending $net
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set inst [driver_inst $net]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $protected $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} continue
    dict set protected $name 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set forward_cells [dict size $protected]

# PORT PATHS
# Cells between a port and its first or last register stay too. The chain
# hops are bound by hold at FF at the top, and the port budgets count from
# a reference register that a session with one corner picks differently
# from this one, so these paths cannot be judged here.
set pending {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] eq "clk"} continue
    lappend pending [list $net [$term getIoType]]
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net direction
    if {$direction eq "INPUT"} {
        set insts {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend insts [$iterm getInst]
            }
        }
    } else {
        set insts [list [driver_inst $net]]
    }
    foreach inst $insts {
        if {$inst eq "NULL"} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $protected $name] || [string match SDFH* $master] || [string match ICG* $master]} continue
        dict set protected $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {$direction eq "INPUT" && [$iterm isOutputSignal]} {
                lappend pending [list [$iterm getNet] INPUT]
            }
            if {$direction ne "INPUT" && [$iterm isInputSignal]} {
                lappend pending [list [$iterm getNet] OUTPUT]
            }
        }
    }
}
puts "power recovery: $forward_cells cells in the forward classes and [expr {[dict size $protected] - $forward_cells}] on port paths are kept"

# SMALLER CELLS
# The next smaller cell of the same function and threshold voltage, with the
# same pins, that repair may use. Sizes are told apart by area.
proc cell_family {name} {
    if {[regexp {^(.+?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(\w+)$} $name -> function size flavour]} {
        return $function/$flavour
    }
    return ""
}

proc pin_names {lib_cell} {
    set names {}
    foreach port [get_lib_pins -of_objects $lib_cell] {
        lappend names [get_property $port name]
    }
    return [lsort $names]
}

set families {}
foreach lib_cell [get_lib_cells -quiet */*_ASAP7_75t_*] {
    set name [get_property $lib_cell name]
    set family [cell_family $name]
    if {$family eq "" || [get_property $lib_cell dont_use]} continue
    if {[dict exists $families $family $name]} continue
    dict set families $family $name [list [get_property $lib_cell area] [pin_names $lib_cell]]
}

proc smaller_cell {master} {
    set family [cell_family $master]
    if {$family eq "" || ![dict exists $::families $family $master]} {
        return ""
    }
    lassign [dict get $::families $family $master] area pins
    set best ""
    set best_area 0
    dict for {name figures} [dict get $::families $family] {
        lassign $figures other_area other_pins
        if {$other_area < $area && $other_area > $best_area && $other_pins eq $pins} {
            set best $name
            set best_area $other_area
        }
    }
    return $best
}

# CANDIDATES
# Clock cells, registers, tie cells and fill stay. Repair buffers come
# first, the other cells after them, each group from the most slack down.
proc candidate_rank {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::protected $name]} {
        return ""
    }
    foreach pattern {SDFH* ICG* TIE* FILLER* DECAP* TAPCELL*} {
        if {[string match $pattern $master]} {
            return ""
        }
    }
    if {[string match clkbuf* $name] || [smaller_cell $master] eq "" || [drives_register $inst]} {
        return ""
    }
    foreach pattern {rebuffer* hold*} {
        if {[string match $pattern $name] && ([string match BUF* $master] || [string match INV* $master])} {
            return 0
        }
    }
    return 1
}

# A cell that drives register data pins keeps its size. A weaker driver
# slows the edges at those pins, and the registers' internal power grows
# with that slew by more than the smaller cell saves: on the first trial the
# resized cells saved 0.027 mW and the registers drew 0.082 mW more.
proc drives_register {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc output_pins {inst} {
    return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

# Worst setup slack at SS and hold slack at FF of every path through the
# cell, and the hold slack of every path through the cells that drive it,
# which a smaller input capacitance makes faster.
proc cell_margins {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [output_pins $inst] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_inst [$iterm getNet]]
        if {$driver eq "NULL"} continue
        foreach pin [output_pins $driver] {
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
    }
    return [list $setup $hold]
}

# REMOVING AND RESTORING A BUFFER
# A removed buffer is recorded with its nets and loads, so that it can be
# put back as it was if the routed wires show a path through its driver
# under a bound.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc worst_slew {inst} {
    set slew 0
    foreach pin [output_pins $inst] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# A change stands only if every path through the cell keeps both bounds,
# no pin newly breaks a slew or capacitance limit, and where an old edge is
# given, the cell's edges get at most 5 ps slower than it.
proc change_holds {inst {slew ""}} {
    lassign [cell_margins $inst] setup hold
    if {$setup < $::setup_bound || $hold < $::hold_floor} {
        return 0
    }
    if {$slew ne "" && [worst_slew $inst] > $slew + 5.0} {
        return 0
    }
    if {[sta::max_slew_violation_count] > $::slew_violations
        || [sta::max_capacitance_violation_count] > $::capacitance_violations} {
        return 0
    }
    return 1
}

proc remove_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$in_net getName] [$out_net getName] $loads]
    remove_buffers [list [$inst getName]]
    return $record
}

# The net that joins a removed buffer's driver and loads, under either name
proc joined_net {block record} {
    foreach name [lrange $record 4 5] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc restore_buffer {block record} {
    lassign $record name master location orient in_name out_name loads
    set in_net [$block findNet $in_name]
    set out_net [$block findNet $out_name]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $in_name]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
    }
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block $out_name]
    }
    foreach load $loads {
        set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $iterm disconnect
        $iterm connect $out_net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    return [list $in_net $out_net]
}

# PLACEMENT BEFORE
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Slews are held 20 ps under the libraries' 320 ps at SS here, because fill
# and the final extraction move them by a few picoseconds.
set_max_transition 300 [current_design]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "power recovery: $slew_violations pins over their slew limit and $capacitance_violations over their capacitance limit before"
remove_fillers
global_route -start_incremental

# REPAIR BUFFERS REMOVED
# A repair buffer goes where its driver then holds the change rules above
# with the buffer's own edge as the start, so that its loads see edges at
# most 5 ps slower and draw no more internal power. One that drives
# register data pins stays, as under Smaller cells below. A removal that
# fails is put back at once, and its nets are routed again with the rest.
# A buffer next to one already removed stays, so that every removal can be
# put back alone.
set removed {}
set joined {}
set rewired {}
set ranked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[dict exists $protected $name] || [drives_register $inst]} continue
    lassign [cell_margins $inst] setup hold
    if {$setup < $setup_bound || $hold < $hold_floor} continue
    lappend ranked [list $inst $setup]
}
foreach item [lsort -real -decreasing -index 1 $ranked] {
    set inst [lindex $item 0]
    if {[dict exists $joined [[[$inst findITerm A] getNet] getName]]
        || [dict exists $joined [[[$inst findITerm Y] getNet] getName]]} continue
    set slew [worst_slew $inst]
    set record [remove_buffer $inst]
    set driver [driver_inst [joined_net $block $record]]
    if {![change_holds $driver $slew]} {
        foreach net [restore_buffer $block $record] {
            dict set rewired [$net getName] 1
        }
        continue
    }
    dict set removed [lindex $record 0] $record
    dict set joined [lindex $record 4] 1
    dict set joined [lindex $record 5] 1
}
puts "power recovery: [llength $ranked] repair buffers with slack, [dict size $removed] removed"

# DOWNSIZING
# One step at a time, each timed at once and taken back unless it holds the
# change rules. Passes repeat while cells still get smaller.
set changed {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set ranked {}
    foreach inst [$block getInsts] {
        set rank [candidate_rank $inst]
        if {$rank eq ""} continue
        lassign [cell_margins $inst] setup hold
        if {$setup < $setup_bound || $hold < $hold_floor} continue
        lappend ranked [list $inst $rank $setup]
    }
    set ranked [lsort -integer -index 1 [lsort -real -decreasing -index 2 $ranked]]
    set accepted 0
    foreach item $ranked {
        set inst [lindex $item 0]
        set master [[$inst getMaster] getName]
        replace_cell [$inst getName] [smaller_cell $master]
        if {![change_holds $inst]} {
            replace_cell [$inst getName] $master
            continue
        }
        dict set changed [$inst getName] 1
        incr accepted
    }
    puts "power recovery: pass $pass, [llength $ranked] candidates, $accepted made smaller"
    if {!$accepted} break
}
detailed_placement
global_route -end_incremental

# WIRES OF CHANGED CELLS
# A net that reaches a resized or moved cell is routed again.
proc touched_nets {block before} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

proc route_again {touched report} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M5
}

set touched [touched_nets $block $before]
foreach net_name [dict keys $rewired] {
    dict set touched $net_name [$block findNet $net_name]
}
dict for {name record} $removed {
    foreach net_name [lrange $record 4 5] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
puts "power recovery: [dict size $removed] buffers removed, [dict size $changed] cells smaller, [dict size $touched] nets routed again"
route_again $touched 5_4_power_recovery.drc.rpt

# RECHECK ON EXTRACTED WIRES
# The new wires are extracted and every changed cell is timed again. A cell
# whose paths now miss a bound gets its old size back, and its nets are
# routed once more.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef 5_4_power_recovery.spef
read_spef 5_4_power_recovery.spef
set undone {}
dict for {name flag} $changed {
    set inst [$block findInst $name]
    lassign [cell_margins $inst] setup hold
    if {$setup < $setup_bound || $hold < $hold_floor} {
        dict set undone $name [lindex [dict get $before $name] 0]
    }
}
# A resized cell that the new wires put over a slew or capacitance limit is
# found by trying its old size, which the rerouting below then keeps.
if {[sta::max_slew_violation_count] > $slew_violations
    || [sta::max_capacitance_violation_count] > $capacitance_violations} {
    dict for {name flag} $changed {
        if {[dict exists $undone $name]} continue
        set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        set master [[[$block findInst $name] getMaster] getName]
        replace_cell $name [lindex [dict get $before $name] 0]
        if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] < $count} {
            dict set undone $name [lindex [dict get $before $name] 0]
        }
        replace_cell $name $master
    }
}
set restored {}
dict for {name record} $removed {
    set driver [driver_inst [joined_net $block $record]]
    lassign [cell_margins $driver] setup hold
    if {$setup < $setup_bound || $hold < $hold_floor} {
        dict set restored $name $record
    }
}
if {[dict size $undone] || [dict size $restored]} {
    set rerouted {}
    foreach inst [$block getInsts] {
        dict set rerouted [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    dict for {name master} $undone {
        replace_cell $name $master
        dict unset changed $name
    }
    set nets {}
    dict for {name record} $restored {
        foreach net [restore_buffer $block $record] {
            dict set nets [$net getName] $net
        }
        dict unset removed $name
    }
    detailed_placement
    global_route -end_incremental
    route_again [dict merge [touched_nets $block $rerouted] $nets] 5_4_power_recovery.drc.rpt
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef 5_4_power_recovery.spef
    read_spef 5_4_power_recovery.spef
}
puts "power recovery: after routing [dict size $undone] cells given back their size and [dict size $restored] buffers put back; [dict size $changed] stay smaller, [dict size $removed] stay removed"

# HOLD REPAIR
# A net routed again keeps its new wire when its cell gets its old size
# back, so hold can stay under the floor on a path that the undo cannot
# mend. Hold repair then pads what misses, down to where the tile stood
# before this stage, and its cells' nets are routed.
set hold_target [expr {min($hold_floor, $hold_slack)}]
set hold_now [sta::format_time [sta::worst_slack_cmd min] 3]
if {$hold_now < $hold_target} {
    set padded {}
    foreach inst [$block getInsts] {
        dict set padded [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_target {*}$::tool_options(recovery_hold)
    detailed_placement
    global_route -end_incremental
    route_again [touched_nets $block $padded] 5_4_power_recovery.drc.rpt
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef 5_4_power_recovery.spef
    read_spef 5_4_power_recovery.spef
}
puts "power recovery: hold $hold_now ps after routing, [sta::format_time [sta::worst_slack_cmd min] 3] ps at the end"
puts "power recovery: [sta::max_slew_violation_count] pins over their slew limit and [sta::max_capacitance_violation_count] over their capacitance limit after"

# FILL
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHANGES
set changes [open 5_4_power_recovery.cells.txt w]
dict for {name record} $removed {
    puts $changes "$name [lindex $record 1] removed"
}
dict for {name flag} $changed {
    puts $changes "$name [lindex [dict get $before $name] 0] [[[$block findInst $name] getMaster] getName]"
}
close $changes

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 5_4_power_recovery.paths.txt
report_checks -path_delay min -group_path_count 5 > 5_4_power_recovery.hold.txt

# CHECKPOINT
write_db 5_4_power_recovery.odb
write_def 5_4_power_recovery.def
