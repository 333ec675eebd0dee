# LIBRARIES AND CORNERS
# TT is read here too, for the tree's insertion and skew at every corner.
define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib $env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
set tile_views [file exists $env(TILE_LIB_SS)]
if {$tile_views} {
    foreach corner {ss tt ff} {
        read_liberty -corner $corner $env(TILE_LIB_[string toupper $corner])
    }
}
read_db $env(OUT)/6_eco.odb
set block [ord::get_db_block]

set ::scan_enable_free 0
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $env(PLATFORM)/setRC.tcl
set_extraction_rules_file $env(PLATFORM)/rcx_patterns.rules

# FILL
# Every row of the strip is filled, as the kit's deck asks. Decap cells take
# the wide gaps, which keeps the count of fill cells near a tenth of plain
# fillers. None has a signal pin, and the check below holds them to the wires.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKS
source [file dirname [info script]]/../router_check.tcl
require_no_markers $env(OUT)/final_drc.rpt
check_antennas

# SPARES
# Every spare must stand as placement recorded it.
source [file dirname [info script]]/../spares.tcl
if {[compare_spares $block $env(OUT)/spares.tsv]} {
    error "spares differ from their record"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $env(OUT)/final.odb
write_def $env(OUT)/final.def
write_verilog $env(OUT)/final.v
write_verilog -include_pwr_gnd $env(OUT)/final_pg.v

# TIMING
extract_parasitics
write_spef $env(OUT)/final.router.spef
read_spef $env(OUT)/final.router.spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {ss ff} {
    puts "SCENE $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK TREE
source [file dirname [info script]]/clock_report.tcl
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend tiles [list $index [get_cells [$inst getName]]]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set tile_pins [lmap tile $tiles {get_pins [get_full_name $tile]/clk}]
if {$tile_views} {
    report_clock_tree $tile_pins [list ss $env(TILE_LIB_SS) tt $env(TILE_LIB_TT) ff $env(TILE_LIB_FF)]
} else {
    report_clock_tree $tile_pins {ss {} tt {} ff {}}
}

# CHAIN HOPS
# Each hop by the tiles' views: setup at SS, hold at FF, at the west pins
# of the tile that captures it.
proc hop_slack {where side scene} {
    set paths [find_timing_paths {*}$where -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts [format "%-26s %12s %12s" hop "setup SS" "hold FF"]
for {set index 0} {$index < [llength $tiles]} {incr index} {
    set tile [get_full_name [lindex $tiles $index]]
    set from [expr {$index == 0 ? "top" : "tile [expr {$index - 1}]"}]
    foreach {chain pattern} {sample sample_in_* LLR llr_in_*} {
        set pins [get_pins -quiet $tile/$pattern]
        if {$index == 0 && $chain eq "LLR"} {
            continue
        }
        puts [format "%-26s %12s %12s" "$chain $from -> tile $index" \
                  [hop_slack [list -to $pins] max ss] [hop_slack [list -to $pins] min ff]]
    }
}
set pins [get_pins -quiet [get_full_name [lindex $tiles end]]/llr_out_*]
puts [format "%-26s %12s %12s" "LLR tile 15 -> top" \
          [hop_slack [list -through $pins] max ss] [hop_slack [list -through $pins] min ff]]
