# DESIGN AT TT
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS_TT) {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl

# PARASITICS
# A placed stage is priced as the clock tree stage prices it, a routed one
# by extraction with the kit's rules.
if {$::env(PARASITICS) eq "extracted"} {
    source [file dirname [info script]]/../via_resistance.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance fF -resistance kOhm

# OPEN FRACTIONS OF THE CLOCK GATES
# Cycles in every 56 at the steady full rate in which each kind of gate
# passes the clock. Every other net keeps the timer's own activity.
set gate_kinds {
    u_sample_store.gen_bank*.u_row_gate.u_icg      sample_rows      4
    u_metric_store.gen_entry*.u_entry_gate.u_icg   store_entries    1
    u_tail_store.gen_entry*.u_entry_gate.u_icg     store_entries    1
    u_reversal_buffer.gen_entry*.u_entry_gate.u_icg store_entries   1
    u_forward_acs.*                                forward_units    56
    u_branch_precompute.u_forward_gate.u_icg       forward_units    56
    u_sample_store.u_forward_gate.u_icg            forward_units    56
    u_backward_acs.*                               backward_units   55
    u_branch_precompute.u_backward_gate.u_icg      backward_units   55
    u_sample_store.u_backward_gate.u_icg           backward_units   55
    u_metric_store.u_read_gate.u_icg               store_reads      48
    u_tail_store.u_read_gate.u_icg                 store_reads      48
    u_llr_unit.*                                   llr_unit         48
    u_sample_chain.*                               sample_chain     48
    u_llr_chain.*                                  llr_chain        3
    u_tap_control.*                                tap_sets         1
    u_llr_scale.*                                  code_copies      1
    u_tile_sequencer.*                             queue            2
}

proc gate_kind {name} {
    foreach {pattern kind cycles} $::gate_kinds {
        if {[string match $pattern $name]} {
            return [list $kind $cycles]
        }
    }
    error "clock gate $name has no open fraction"
}

proc cell_role {inst} {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return buffer
    }
    return sink
}

# TREE
# Walk from the clock port through buffers and gates. Every cell below a gate
# belongs to that gate's kind, every cell above to the root tree.
set pending [list [list [get_nets clk] root 0]]
set kinds {root}
array set figure {}
proc add {kind key value} {
    if {![info exists ::figure($kind,$key)]} {
        set ::figure($kind,$key) 0
    }
    set ::figure($kind,$key) [expr {$::figure($kind,$key) + $value}]
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set unknown_sinks 0
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net kind depth
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set sinks 0
    set wire_cap [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
    set pin_cap [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}]
    foreach pin $loads {
        set inst [$pin instance]
        switch [cell_role $inst] {
            buffer {
                set out [get_pins -of_objects $inst -filter "direction == output"]
                lappend pending [list [get_nets -of_objects $out] $kind [expr {$depth + 1}]]
                add $kind buffers 1
                add $kind buffer_[get_property $inst ref_name] 1
            }
            gate {
                set name [get_full_name $inst]
                lassign [gate_kind $name] gate_kind cycles
                set out [get_pins -of_objects $inst -filter "direction == output"]
                set_power_activity -pins $out -density [expr {2.0 * $cycles / 56}] -duty [expr {0.5 * $cycles / 56}]
                lappend pending [list [get_nets -of_objects $out] $gate_kind [expr {$depth + 1}]]
                if {$gate_kind ni $kinds} {
                    lappend kinds $gate_kind
                    set cycles_of($gate_kind) $cycles
                }
                add $kind gate_sinks 1
                add $gate_kind gates 1
                lappend gates_of($gate_kind) $inst
                incr sinks
            }
            sink {
                if {[get_property $pin lib_pin_name] ne "CLK"} {
                    incr unknown_sinks
                    puts "clock reaches [get_full_name $pin], which is no register clock pin"
                }
                add $kind sinks 1
                incr sinks
            }
        }
    }
    if {$sinks} {
        add $kind leaf_nets 1
        add $kind leaf_pins $sinks
        add $kind leaf_cap [expr {$wire_cap + $pin_cap}]
    }
    add $kind wire_cap $wire_cap
    add $kind nets 1
    set box [[sta::sta_to_db_net $net] getTermBBox]
    add $kind hpwl [expr {([$box dx] + [$box dy]) / 1000.0}]
    if {$depth > [expr {[info exists ::figure($kind,depth)] ? $::figure($kind,depth) : 0}]} {
        set ::figure($kind,depth) $depth
    }
}
if {$unknown_sinks} {
    error "$unknown_sinks clock pins are neither buffers, gates nor register clock pins"
}

# POWER
# Powers are read once every gate has its activity, since a gate's output
# activity sets that of the whole branch below it.
set pending [list [list [get_nets clk] root]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net kind
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set role [cell_role $inst]
        if {$role eq "sink"} continue
        set out [get_pins -of_objects $inst -filter "direction == output"]
        lassign [sta::instance_power $inst $scene] internal switching leakage
        if {$role eq "gate"} {
            set below [lindex [gate_kind [get_full_name $inst]] 0]
            add $below gate_power [expr {$internal + $switching + $leakage}]
            lappend pending [list [get_nets -of_objects $out] $below]
        } else {
            add $kind buffer_power [expr {$internal + $switching + $leakage}]
            add $kind buffer_internal $internal
            add $kind buffer_switching $switching
            lappend pending [list [get_nets -of_objects $out] $kind]
        }
    }
}

# WHOLE TILE
# The same activity for every other net, for comparing stages with each other
report_power > $::env(REPORT).total

# REGISTER CLOCK PINS
# The clock pin's share of a register's internal power grows with the slew
# that the tree leaves at it. The other pins of every register stop toggling
# and keep their duty, so that what is left is that share. Spare flops have
# no clock.
set registers {}
foreach inst [get_cells -hierarchical *] {
    if {[string match SDFH* [get_property $inst ref_name]] && ![string match spare_* [get_full_name $inst]]} {
        lappend registers $inst
    }
}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} continue
        lassign [get_property $pin activity] density duty
        set duty_of($pin) $duty
    }
}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[info exists duty_of($pin)]} {
            set_power_activity -pins $pin -density 0 -duty $duty_of($pin)
        }
    }
}
set register_clock 0
foreach inst $registers {
    set register_clock [expr {$register_clock + [lindex [sta::instance_power $inst $scene] 0]}]
}

# REPORT
proc value {kind key} {
    if {[info exists ::figure($kind,$key)]} {
        return $::figure($kind,$key)
    }
    return 0
}

set out [open $::env(REPORT) w]
puts $out "clock tree power at TT, $::env(DEF), $::env(PARASITICS) parasitics"
puts $out "clock at 1 GHz; each gate's branch at its open cycles in 56\n"
puts $out [format "%-16s %6s %6s %6s %7s %7s %6s %8s %8s %8s %9s %9s" \
    kind open gates bufs sinks leaves fanout leaf_fF wire_fF hpwl_um buffer_mW gate_mW]
set total_buffers 0
set total_power 0
set total_gate_power 0
foreach kind $kinds {
    set leaves [value $kind leaf_nets]
    set sinks [expr {[value $kind sinks] + [value $kind gate_sinks]}]
    set open [expr {$kind eq "root" ? "56" : $cycles_of($kind)}]
    puts $out [format "%-16s %6s %6d %6d %7d %7d %6.1f %8.2f %8.1f %8.1f %9.4f %9.4f" \
        $kind $open/56 [value $kind gates] [value $kind buffers] $sinks $leaves \
        [expr {$leaves ? double([value $kind leaf_pins]) / $leaves : 0}] \
        [expr {$leaves ? [value $kind leaf_cap] / $leaves : 0}] \
        [value $kind wire_cap] [value $kind hpwl] \
        [expr {[value $kind buffer_power] * 1e3}] [expr {[value $kind gate_power] * 1e3}]]
    incr total_buffers [value $kind buffers]
    set total_power [expr {$total_power + [value $kind buffer_power]}]
    set total_gate_power [expr {$total_gate_power + [value $kind gate_power]}]
}
puts $out ""
puts $out [format "tree buffers %d, buffer power %.4f mW, gate power %.4f mW, clock network %.4f mW" \
    $total_buffers [expr {$total_power * 1e3}] [expr {$total_gate_power * 1e3}] \
    [expr {($total_power + $total_gate_power) * 1e3}]]
puts $out [format "root tree: %d sinks (%d registers, %d gates), %.2f fF of wire a sink, %.2f um a sink, buffer power %.4f mW (internal %.4f, switching %.4f)" \
    [expr {[value root sinks] + [value root gate_sinks]}] [value root sinks] [value root gate_sinks] \
    [expr {[value root wire_cap] / ([value root sinks] + [value root gate_sinks])}] \
    [expr {[value root hpwl] / ([value root sinks] + [value root gate_sinks])}] \
    [expr {[value root buffer_power] * 1e3}] [expr {[value root buffer_internal] * 1e3}] [expr {[value root buffer_switching] * 1e3}]]
set cells {}
foreach key [array names ::figure root,buffer_*_ASAP7*] {
    lappend cells "[string range $key 12 end] $::figure($key)"
}
puts $out "root tree cells: [join [lsort $cells] {, }]"
puts $out [format "register clock pins: %d registers, %.4f mW" [llength $registers] [expr {$register_clock * 1e3}]]
puts $out ""
close $out

exec cat $::env(REPORT) >@ stdout
exec cat $::env(REPORT).total >@ stdout
