# DESIGN AT TT
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

# The extraction writes its own hierarchy divider, which must be set while it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# ACTIVITY
# Sign-off's activity file keeps its figures in the namespace ::so and
# applies them itself. A file of the project's own holds ::power_activity,
# pin by pin, and is applied here in the same way.
namespace eval ::so {}
source $::env(ACTIVITY)
if {[array exists ::power_activity]} {
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[info exists ::power_activity($name)]} { sta::set_power_pin_activity $pin {*}$::power_activity($name) }
    }
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

# CELLS AND PINS
set scene [sta::cmd_scene]
set cells [open $::env(OUT)/instances.tsv w]
set pins [open $::env(OUT)/pins.tsv w]
puts $cells "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin"
set registers {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $cells [join [list [plain $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
    set liberty [$inst liberty_cell]
    if {[regexp {^(SDFH|DFF|DHL|DLL)} $cell]} { lappend registers $inst }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        set net_name [expr {$net eq "NULL" ? "" : [plain $net]}]
        lassign [get_property $pin activity] density duty origin
        if {$net ne "NULL" && $liberty ne "NULL" && $origin ne "user"} { incr unannotated }
        set pin_duty($pin) $duty
        puts $pins [join [list [plain $inst] [get_property $pin lib_pin_name] [get_property $pin direction] $net_name $density $duty $origin] \t]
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
# Each register's data pins keep their duty but stop toggling, so that what is
# left of its internal power is the part that the clock pin draws. Duties come
# from the first pass, because reading an activity after a change propagates
# the whole design's activity again.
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
puts "UNANNOTATED PINS $unannotated"
