# LIBRARIES AND CORNERS
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $env(TILE_LIB_[string toupper $corner])
}
read_db $env(OUT)/final.odb

set ::scan_enable_free [expr {$env(MODE) eq "shift"}]
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(OUT)/final.spef

# THE CHANGE
# Setup at SS and hold at FF through the clear's last wire and through the
# flag's scan enable, which holds the macro's worst hold in 1.5. The same
# script on the 1.5 macro, which has no clear, gives the before figures.
if {[llength [get_nets -quiet eco_flag_hold]] > 0} {
    report_checks -scenes ss -path_delay max -through [get_nets eco_flag_hold] -format full_clock_expanded -fields {cap slew fanout} -digits 1
    report_checks -scenes ff -path_delay min -through [get_nets eco_flag_hold] -digits 1
    report_checks -scenes ss -path_delay max -through [get_nets eco_config_beat] -digits 1
}
report_checks -scenes ff -path_delay min -to [get_pins -of_objects [get_cells {overrun_q$_SDFFE_PP0P_}] -filter "name == SE"] -digits 1
report_checks -scenes ff -path_delay min -to [get_pins -of_objects [get_cells {overrun_q$_SDFFE_PP0P_}] -filter "name == D"] -digits 1
foreach scene {ss ff} {
    puts "SCENE $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
