# DESIGN
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
read_db 1_spares.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# CELLS FOR REPAIR
# As in synthesis: no cells that the kit's flow bars, and flops only as the
# scan flop. Placement and design repair size in LVT alone, because timing
# driven placement otherwise turns most cells on near paths into SLVT. Timing
# repair after placement may use SLVT on the paths that still miss.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG* SDFL*}
set_dont_use {*_ASAP7_75t_SL}

# The design was placed globally in the spare stage, which fixed the spare
# groups off the forward recursion.

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# Each switching port meets a buffer of its own, so the top sees one known
# pin load and one known driver at every tile pin.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_worst_slack -min

# CI CHECKS
source [file dirname [info script]]/ci_checks.tcl

# CHECKPOINT
write_db 2_place_global.odb
write_def 2_place_global.def
write_verilog 2_place_global.v
