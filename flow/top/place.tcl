foreach lib $env(LIBS_SS) {
    read_liberty $lib
}
set tile_views [file exists $env(TILE_LIB_SS)]
if {$tile_views} {
    read_liberty $env(TILE_LIB_SS)
}
read_db $env(OUT)/2_pdn.odb
set block [ord::get_db_block]

# The top's scan_en reaches flops along the whole strip, over 900 um, which
# a 1.000 ns cycle need not carry. It is held by case analysis here, and its
# tree is timed at the shift period by sign-off.
set ::scan_enable_free 0
read_sdc $env(SDC_FUNC)
source $env(PLATFORM)/setRC.tcl

# CELLS FOR REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M2-M7

# SPARE GROUPS
source [file dirname [info script]]/spares.tcl

# GLOBAL PLACEMENT
# The strip is nearly empty, so a low target density keeps each stage near
# its own pins instead of spreading it along the strip.
global_placement -density 0.40 -pad_left 1 -pad_right 1

# TIE CELLS
# Synthesis leaves one tie cell of each kind for every tile_index pin of the
# row. Each pin gets its own tie cell next to it. The spare ties and their
# nets are dont_touch, so the repair leaves them as they are.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1.0 $tie
}

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Every port meets a buffer before any logic or tile pin.
buffer_ports -inputs -outputs

# The port buffering skips inputs under case analysis (scan_en) and inputs
# that meet only tile pins (scan_in), so those get their buffer here, in the
# strip under their pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x 1.0] \
        -buffer_name port_buffer -net_name port_net
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# rst_n reaches the output stage at the far east end of the strip, so its
# reset path is the longest of the top before the clock tree.
repair_timing -setup
report_worst_slack -max
report_worst_slack -min

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CI CHECKS
# Until the tile has its Liberty views, the tile pins are no endpoints and the
# top's paths to them are open, so the checks cannot pass. TILE_VIEWS_PENDING=1
# lets an early floorplan through with a warning.
set SDC_SHIFT $env(SDC_SHIFT)
if {$tile_views || ![info exists env(TILE_VIEWS_PENDING)] || !$env(TILE_VIEWS_PENDING)} {
    source [file dirname [info script]]/../tile/ci_checks.tcl
} else {
    puts "Warning: the tile has no Liberty view, so the CI checks were not run"
}

# CHECKPOINT
write_db $env(OUT)/3_place.odb
write_def $env(OUT)/3_place.def
write_verilog $env(OUT)/3_place.v
