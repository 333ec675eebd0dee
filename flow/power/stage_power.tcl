# LIBRARIES AND LAYOUT
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# PARASITICS
# Before routing, wires are estimated from the placement with the kit's layer
# figures, and the tree's nets as M5, as the clock tree stage prices them.
# Without a tree the clock stays ideal, so the register clock pins see the
# clock's ideal edge and no clock buffer exists to draw power.
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
} else {
    source $::env(PLATFORM)/setRC.tcl
    if {$::env(CLOCK_TREE)} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# ACTIVITY
# Densities are per nanosecond. The command units change only after the
# wires are priced, because the kit's layer figures are in its own units.
set_cmd_units -time ns

# Each net's density and duty go to every pin on it, and to its input port.
set table [open $::env(ACTIVITY) r]
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign $line name density duty
    set activity($name) [list $density $duty]
}
close $table

proc plain {object} { string map {\\ {}} [get_full_name $object] }

set annotated 0
set missing {}
foreach net [get_nets *] {
    set name [plain $net]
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
report_power -digits 6 > $::env(OUT)/groups.txt

# CELLS AND PINS
set scene [sta::cmd_scene]
set cells [open $::env(OUT)/instances.tsv w]
set pins [open $::env(OUT)/pins.tsv w]
puts $cells "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin"
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $cells [join [list [plain $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
    if {[regexp {^(SDFH|DFF|DHL|DLL)} $cell]} { lappend registers $inst }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        lassign [get_property $pin activity] density duty origin
        set pin_duty($pin) $duty
        puts $pins [join [list [plain $inst] [get_property $pin lib_pin_name] [get_property $pin direction] \
            [expr {$net eq "NULL" ? "" : [plain $net]}] $density $duty $origin] \t]
    }
}
close $cells
close $pins

set ports [open $::env(OUT)/ports.tsv w]
puts $ports "port\tdirection\tnet"
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    puts $ports [join [list [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
close $ports

# FLOP CLOCK PINS
# As in the tile's own tables, the data pins keep their duty but stop
# toggling, and what is left of a register's internal power is its clock pin's.
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        sta::set_power_pin_activity $pin 0 $pin_duty($pin)
    }
}
set clock_only [open $::env(OUT)/registers_clock_only.tsv w]
puts $clock_only "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
foreach inst $registers {
    puts $clock_only [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $clock_only
puts "REGISTERS [llength $registers]"
