source $::env(FLOW_HOOKS)/options.tcl

# DESIGN
# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 3_place_detail.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# The platform's clock wire estimate has more than twice the resistance of
# M5. The tree's upper levels run on M4 and M5, so they are priced as M5.
set_wire_rc -clock -layer M5

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {SDFH*_ASAP7_75t_SL}

# CLOCK GATES AT THEIR SINKS
# Each gate moves to the centroid of the clock pins that it drives, so that
# its branch is short and the root tree reaches it where its registers are.
# Legalization then gives it the nearest free site. Spare gates drive no net
# and stay fixed in their groups.
set block [ord::get_db_block]
set gates_moved 0
set gate_travel 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    set box [$inst getBBox]
    set x [expr {$sum_x / $count - [$box getDX] / 2}]
    set y [expr {$sum_y / $count - [$box getDY] / 2}]
    set gate_travel [expr {$gate_travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr gates_moved
}
puts [format "clock gates: %d moved to their sinks, %.1f um on average" $gates_moved \
    [expr {$gates_moved ? $gate_travel / 1000.0 / $gates_moved : 0}]]
detailed_placement
check_placement -verbose

# CLOCK TREE
# LVT buffers only. The skew bound keeps the port registers near the mean
# arrival, against which every port budget counts.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -apply_ndr none {*}$::tool_options(clock_tree)
report_cts -out_file 4_cts.tree.txt

# SCAN ORDER BY CLOCK LEAF
source [file dirname [info script]]/scan_order.tcl

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again so that port delays count from the mean
# arrival of the tree that now stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free, so this covers the shift paths too. Hold repair
# keeps a margin for the extracted wires and for flat timing at the top.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 12

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 4_cts.paths.txt
report_checks -path_delay min -group_path_count 5 > 4_cts.hold.txt

# ARRIVAL BY REGISTER GROUP
# Clock latency of each group at SS and FF, midway between early and late,
# against the mean of every register, which the port budgets count from.
# The chain registers must stay near that mean, and the tap registers near
# the forward loop's, into which they launch.
set groups {
    chain_registers {u_sample_chain.* u_llr_chain.*}
    tap_registers {u_tap_control.*}
    forward_loop {u_forward_acs.*}
    p_stages {u_branch_precompute.*}
    sequencer {u_tile_sequencer.*}
}
set report [open 4_cts.clock.txt w]
dict for {corner latencies} [::clock_arrival::sinks clk] {
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%s: %d registers, latency %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" $corner \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $mean]
    foreach {group patterns} $groups {
        set offsets {}
        dict for {pin latency} $latencies {
            set name [get_full_name $pin]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend offsets [expr {$latency - $mean}]
                    break
                }
            }
        }
        if {![llength $offsets]} continue
        puts $report [format "  %-16s %5d registers, from the mean %+6.1f ps on average, %+6.1f to %+6.1f ps" $group \
            [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
close $report
puts [exec cat 4_cts.clock.txt]

# CHECKPOINT
write_db 4_cts.odb
write_def 4_cts.def
