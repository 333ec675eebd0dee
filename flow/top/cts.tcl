# LIBRARIES AND CORNERS
# Setup is repaired at SS, hold at SS and FF.
define_corners ss ff
foreach lib $env(LIBS_SS) {
    read_liberty -corner ss $lib
}
foreach lib $env(LIBS_FF) {
    read_liberty -corner ff $lib
}
set tile_views [file exists $env(TILE_LIB_SS)]
if {$tile_views} {
    read_liberty -corner ss $env(TILE_LIB_SS)
    read_liberty -corner ff $env(TILE_LIB_FF)
}
read_db $env(OUT)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::scan_enable_free 0
read_sdc $env(SDC_FUNC)
source $env(PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M2-M7

source [file dirname [info script]]/clock_report.tcl

# TILES AND THEIR CLOCK PINS
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count != 16} {
    error "the trunk is laid out for 16 tiles, and the netlist holds $tile_count"
}
set tile_x {}
foreach entry $tiles {
    set box [[[lindex $entry 1] findITerm clk] getBBox]
    lappend tile_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

# TRUNK
# The trunk is a balanced binary tree laid along the strip: root at the clock
# pin, a repeater half way to each half's centre, then nodes at the centres of
# quarters, of pairs and the pair buffer that drives two tile pins. Each level
# has the same cell and the same wire length on every branch, so the tiles'
# arrivals track across corners. Neighbours share the trunk down to their
# branch point.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set trunk_y [expr {round(7.56 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {($x / $::site_width) * $::site_width}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Every sink leaves the port net, which keeps only the root.
set register_pins {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "mlse_tile"} {
        lappend register_pins $iterm
    }
    $iterm disconnect
}

set centre [expr {round(([lindex $tile_x 7] + [lindex $tile_x 8]) / 2.0)}]
set root_net [add_buffer clock_root BUFx16f_ASAP7_75t_L $centre [expr {round(1.08 * $dbu)}] $clk_net]
set trunk_nets [list $root_net]

proc span_centre {first last} {
    return [expr {round(([lindex $::tile_x $first] + [lindex $::tile_x $last]) / 2.0)}]
}

set pair_nets {}
foreach half {0 1} {
    set first [expr {8 * $half}]
    set half_centre [span_centre $first [expr {$first + 7}]]
    set repeat_x [expr {($centre + $half_centre) / 2}]
    set repeat_net [add_buffer clock_half${half}_repeat BUFx16f_ASAP7_75t_L $repeat_x $trunk_y $root_net]
    set half_net [add_buffer clock_half$half BUFx16f_ASAP7_75t_L $half_centre $trunk_y $repeat_net]
    lappend trunk_nets $repeat_net $half_net
    foreach quarter {0 1} {
        set quarter_first [expr {$first + 4 * $quarter}]
        set quarter_net [add_buffer clock_quarter[expr {$quarter_first / 4}] BUFx12f_ASAP7_75t_L \
                             [span_centre $quarter_first [expr {$quarter_first + 3}]] $trunk_y $half_net]
        lappend trunk_nets $quarter_net
        foreach pair {0 1} {
            set pair_first [expr {$quarter_first + 2 * $pair}]
            set pair_net [add_buffer clock_pair[expr {$pair_first / 2}] BUFx8_ASAP7_75t_L \
                              [span_centre $pair_first [expr {$pair_first + 1}]] $trunk_y $quarter_net]
            lappend pair_nets $pair_net
        }
    }
}

# Each pair buffer drives the clock pins of its two tiles.
foreach entry $tiles {
    lassign $entry index inst
    [$inst findITerm clk] connect [lindex $pair_nets [expr {$index / 2}]]
}

# The trunk keeps double spacing on M4 to M7 against coupling. A wider wire
# is of no use here, because the kit's width table leaves the router only the
# least width on those layers. Pair nets keep the default rule, so that both
# tile pins are reached on ordinary tracks.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER TAPS
# The top's registers hang on taps of the pair buffer nearest to them, through
# delay chains that are sized below. Each clock gate has a tap of its own, so
# that gated and free registers are balanced each by their own chain.
proc nearest_pair {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest 0
    for {set pair 1} {$pair < 8} {incr pair} {
        if {abs($x - [span_centre [expr {2 * $pair}] [expr {2 * $pair + 1}]]) <
            abs($x - [span_centre [expr {2 * $nearest}] [expr {2 * $nearest + 1}]])} {
            set nearest $pair
        }
    }
    return $nearest
}

set taps {}
foreach iterm $register_pins {
    set inst [$iterm getInst]
    set pair [nearest_pair $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set tap gate[llength [dict keys $taps]]_$pair
    } else {
        set tap registers_$pair
    }
    dict lappend taps $tap $iterm
}
set tap_nets {}
set tap_y [expr {round(4.32 * $dbu)}]
dict for {tap iterms} $taps {
    set pair [lindex [split $tap _] end]
    set x [span_centre [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set tap_net [add_buffer clock_tap_$tap BUFx4_ASAP7_75t_L $x $tap_y [lindex $pair_nets $pair]]
    foreach iterm $iterms {
        $iterm connect $tap_net
    }
    dict set tap_nets $tap $tap_net
    set tap_y [expr {$tap_y + round(1.08 * $dbu)}]
}
global_connect

# Register subtrees are built below each tap, and below each clock gate.
set subtree_nets {}
dict for {tap net} $tap_nets {
    lappend subtree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend subtree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
foreach net [concat [list $clk_net] $trunk_nets $pair_nets] {
    set_dont_touch [get_nets [$net getName]]
}
clock_tree_synthesis -clk_nets $subtree_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE TO THE TILES' REGISTERS
# A tile's registers see the arrival at its clk pin plus its own insertion.
# Each tap gets buffers at its head until its registers' mean arrival at SS is
# within half a buffer of that. The first buffer is taken as 25 ps, the delay
# of a BUFx4 stage at SS, and each later one as the last one measured.
proc tile_register_arrival {} {
    set late {}
    foreach entry $::tiles {
        set pin [get_pins [[lindex $entry 1] getName]/clk]
        if {$::tile_views} {
            set insertion [tile_insertion $::env(TILE_LIB_SS) max [get_property $pin slew_max]]
        } else {
            set insertion 300.0
        }
        lappend late [expr {[lindex [arrival $pin ss] 1] + $insertion}]
    }
    return [mean $late]
}
if {!$tile_views} {
    puts "Warning: the tile has no Liberty view, so its insertion is taken as 300 ps at SS"
}

# The registers of a tap are those whose clock path leaves the trunk through
# its buffer.
proc tap_registers {tap} {
    set registers {}
    set pending [list [[$::block findInst clock_tap_$tap] findITerm Y]]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[string match BUF* $master]} {
                lappend pending [$inst findITerm Y]
            } elseif {[string match ICG* $master]} {
                lappend pending [$inst findITerm GCLK]
            }
        }
    }
    return $registers
}

proc tap_arrival {tap} {
    return [mean [lmap pin [tap_registers $tap] {lindex [arrival $pin ss] 1}]]
}

set target [tile_register_arrival]
dict for {tap tap_net} $tap_nets {
    set head [[$block findInst clock_tap_$tap] findITerm Y]
    set added 0
    set step 25.0
    while {$added < 24} {
        set short [expr {$target - [tap_arrival $tap]}]
        if {$added > 0} {
            set step [expr {$previous - $short}]
        }
        if {$short < $step / 2.0} {
            break
        }
        set box [[$head getInst] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        set buffer [insert_buffer -net [[$head getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
                        -buffer_name clock_tap_${tap}_delay -net_name clock_tap_${tap}_delay]
        set head [$buffer findITerm Y]
        set previous $short
        incr added
        estimate_parasitics -placement
    }
    puts [format "tap %s: %d registers, %d delay buffers, %.1f ps short of the tiles' registers at SS" \
              $tap [llength [tap_registers $tap]] $added $short]
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean register arrival, so the SDC is read again
# with the tree in place.
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 20
foreach scene {ss ff} {
    report_checks -scene $scene -path_delay min -group_path_count 3 -format end
}

# Every port's hold counts from the mean register arrival, so the derates on
# some 500 ps of tree at SS take about 50 ps from each port path. Delay cells,
# barred from setup repair, pay that at less area than buffers.
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 100

# Shift mode frees scan_en, whose tree then has a hold check at every scan
# flop and clock gate. Its hold is repaired under the shift constraints, and
# the functional ones are read again.
unset_case_analysis [get_ports scan_en]
read_sdc $env(SDC_SHIFT)
repair_timing -hold -hold_margin 5 -max_buffer_percent 100
read_sdc $env(SDC_FUNC)
set_dont_use {HB*_ASAP7_75t_L}
detailed_placement
check_placement -verbose

# REPORTS
set tile_pins [lmap entry $tiles {get_pins [[lindex $entry 1] getName]/clk}]
if {$tile_views} {
    report_clock_tree $tile_pins [list ss $env(TILE_LIB_SS) ff $env(TILE_LIB_FF)]
} else {
    report_clock_tree $tile_pins {ss {} ff {}}
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $env(OUT)/4_cts.odb
write_def $env(OUT)/4_cts.def
write_verilog $env(OUT)/4_cts.v
