lassign $argv top sdc out
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# As in synth.tcl, so that the added cells are those of the tile.
set_thread_count $env(FLOW_THREADS)
foreach lib $env(LIBS_SS) {
    read_liberty $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQNx2* DFFHQNx3*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use {DFF*_SL ICG*_SL}

# DESIGN
read_slang -top $top {*}$sources

# LAYOUT ESTIMATE
# The logic joins nets of a routed layout, which has its own buffers at the
# block's pins, so none are counted at the ports.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
source $env(PLATFORM)/setRC.tcl
set_layout_estimate -no_port_buffers -figures {leak_price 0.2}

# REGISTERS
# Names and polarity as in the whole tile's synthesis, so that each new flop
# takes the name that the patched RTL gives it there.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS AND BUILD
read_sdc $sdc
synthesize -effort high -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
