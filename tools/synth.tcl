lassign $argv top sdc out
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# LVT first, so it sets the units and is the flavour of flops and clock cells.
set_thread_count $env(FLOW_THREADS)
foreach lib $env(LIBS_SS) {
    read_liberty $lib
}

# Cells the flow bars (narrow drives), scan flops that layout swaps in, flops
# without a scan twin or of the other edge, latches, larger clock gates, and
# every sequential cell in SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQNx2* DFFHQNx3*}
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use {DFF*_SL ICG*_SL}

# DESIGN
set parameters {}
if {[info exists env(PARAMETERS)]} {
    foreach setting $env(PARAMETERS) {
        lappend parameters -G $setting
    }
}
read_slang -top $top {*}$parameters {*}$sources
if {[info exists env(BLACKBOX)]} {
    foreach box $env(BLACKBOX) {
        read_rtl -blackbox $box
    }
}

# LAYOUT ESTIMATE
# Wires as the layout scripts set them. Leakier twins are priced at 20% more
# area, so that SLVT goes only on the paths that need it.
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
source $env(PLATFORM)/setRC.tcl
set_layout_estimate -figures {leak_price 0.2}

# REGISTERS
# Every register of the RTL keeps its cell, name and polarity, so the
# sign-off register check can follow them to the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
