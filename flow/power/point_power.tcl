# LIBRARIES AND LAYOUT
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The clock is propagated so that the flops see the tree's own slews, as they
# do without a clock in the power check's run.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# ACTIVITY
# Each net's density and duty go to every pin on it, and to its port.
set table [open $::env(ACTIVITY) r]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name density duty
    set activity($name) [list $density $duty]
}
close $table

set annotated 0
set missing {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -quiet -of_objects $net]
    if {![info exists activity($name)]} {
        if {[llength $pins]} { lappend missing $name }
        continue
    }
    lassign $activity($name) density duty
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
        incr annotated [llength $pins]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
}
puts "ANNOTATED pins $annotated nets_without_activity [llength $missing]"
set file [open $::env(OUT)/missing.txt w]
puts $file [join $missing \n]
close $file

# REPORTS
report_power -digits 6 > $::env(OUT)/groups.txt
report_power -instances [get_cells *] -digits 6 > $::env(OUT)/instances.txt

# A tile's own figure carries the port load of its SDC on every output. The
# second report takes it off, because at the top the nets that a tile drives
# are counted on their own.
if {[info exists ::env(PORT_LOAD_OFF)]} {
    set_load 0 [all_outputs]
    report_power -digits 6 > $::env(OUT)/groups_unloaded.txt
}
