# DESIGN
# One corner a session, so that every arc comes from that corner alone. The
# macro's tiles are timed by the tile's own view of the same corner.
set corner $::env(CORNER)
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
if {$::env(LEVEL) eq "top"} {
    read_liberty $::env(TILE_LIB_$corner)
}
read_db $::env(DATABASE)

# CONSTRAINTS
# The clock port gets no driving cell here, because the model would fold
# that cell's delay into every arc, where the level above drives clk with its
# own tree. scan_en is left free, so that the scan ports keep their arcs.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {
    set clock_port [get_ports clk]
    set ports [lmap port [lindex $args end] {expr {$port eq $clock_port ? [continue] : $port}}]
    set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# MODELS
# The check arcs are taken with the constraints' 5% derates, so that the
# level's own clock path enters setup and hold as flat timing sees it. The
# output arcs and the clock insertion are taken without derates, because the
# level above derates every arc of a cell once. The two models are joined
# after. In the macro the tile's view is derated like any cell, which gives
# its output arcs their one derate and leaves its check arcs as written.
write_timing_model -library_name $::env(DESIGN)_$corner $::env(DESIGN)_$corner.derated.lib
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
write_timing_model -library_name $::env(DESIGN)_$corner $::env(DESIGN)_$corner.plain.lib
report_clock_latency -include_internal_latency
