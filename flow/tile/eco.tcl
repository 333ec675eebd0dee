# DESIGN
define_corners slow fast
foreach lib $::env(LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db 5_2_route_detail.odb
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
write_spef 5_3_eco.before.spef
read_spef 5_3_eco.before.spef
report_worst_slack -max
report_worst_slack -min

# TARGETS
# Hold keeps a few picoseconds inside the tile, because flat timing at the
# top reads hold inside a block slightly worse than the block alone.
set setup_target 0.0
set hold_target 5.0
set setup_slack [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]
puts "eco: setup $setup_slack ps, hold $hold_slack ps before"

if {$setup_slack < $setup_target || $hold_slack < $hold_target} {
    # PLACEMENT BEFORE
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # REPAIR
    remove_fillers
    global_route -start_incremental
    if {$setup_slack < $setup_target} {
        repair_timing -setup -setup_margin [expr {$setup_target + 5}]
    }
    repair_timing -hold -hold_margin [expr {$hold_target + 2}]
    detailed_placement
    global_route -end_incremental

    # WIRES OF CHANGED CELLS
    # A net that reaches a new, resized or moved cell is routed again.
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
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    # ROUTE AND FILL
    detailed_route -output_drc 5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef 5_3_eco.spef
    read_spef 5_3_eco.spef
}

# REPORTS
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > 5_3_eco.paths.txt
report_checks -path_delay min -group_path_count 5 > 5_3_eco.hold.txt

# CHECKPOINT
write_db 5_3_eco.odb
write_def 5_3_eco.def
