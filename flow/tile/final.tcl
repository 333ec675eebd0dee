# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# CHECKS
check_placement -verbose
source [file dirname [info script]]/../router_check.tcl
require_no_markers final_drc.rpt

# SPARES
# Every spare must stand as the spare stage recorded it, off the forward
# recursion's final footprint, and every cell outside that unit within 20 um
# of a group.
source [file dirname [info script]]/../spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set differences [compare_spares $block spares.tsv]
set bin [expr {5 * $dbu}]
set forward [unit_members $block u_forward_acs]
set bins [footprint_bins $block $forward $bin]
set on_footprint 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set box [$inst getBBox]
    if {[box_in_footprint $block $bins $bin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "spares: [$inst getName] stands on the final footprint of u_forward_acs"
        incr on_footprint
    }
}
set forward_names {}
foreach inst $forward {
    dict set forward_names [$inst getName] 1
}
set outside {}
foreach inst [functional_insts $block] {
    if {![dict exists $forward_names [$inst getName]]} {
        lappend outside $inst
    }
}
set centres [lmap entry [spare_groups $block] {lrange $entry 1 2}]
lassign [worst_distance [cell_points $outside] $centres] worst worst_name
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    }
}
puts [format "spares: %d groups, %.2f um2, footprint %d bins, worst distance from a cell outside u_forward_acs %.1f um (%s)" \
    [llength $centres] $spare_area [dict size $bins] [expr {$worst / double($dbu)}] $worst_name]
if {$differences || $on_footprint || $worst > 20 * $dbu} {
    error "spares: $differences differences from the record, $on_footprint cells on the footprint, worst distance [expr {$worst / double($dbu)}] um"
}

# PARASITICS
# One set of rules serves every corner of this kit.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(DESIGN).router.spef
read_spef $::env(DESIGN).router.spef
report_worst_slack -max
report_worst_slack -min
report_design_area

# CHECKPOINT
# The netlist leaves out fill, decap and tap cells, which have no signal pins.
write_db 6_final.odb
write_def final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} final.v
write_abstract_lef -bloat_occupied_layers $::env(DESIGN).lef
