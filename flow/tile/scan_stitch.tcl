# FLOPS BY LOCATION
# Each chain takes a quarter of the flops by x and climbs the west half of its
# quarter, then comes down the east half, so that it starts and ends near the
# south pins. SDFHx1 shifts through QN, so every stage inverts the shifted bit.
# Spare flops stay off the chains with their inputs tied.
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set chain_count 4
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# STITCH
set unloaded {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set quarter [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $quarter] / 2}]
    set up [lsort -integer -index 2 [lrange $quarter 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $quarter $half end]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [concat $up $down] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # The RTL ties scan_out low. The tie and the buffers that synthesis put
    # behind it go once the chain drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend unloaded [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $previous
    puts "scan chain $chain: [llength $up] up, [llength $down] down"
}

# UNLOADED TIE LOGIC
while {[llength $unloaded]} {
    set unloaded [lassign $unloaded name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded} continue
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend unloaded [[$iterm getNet] getName]
            }
        }
        puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove no load"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
