# The RTL ties every scan_out port low through a tie cell and buffers. A port
# is freed by removing that driver tree wherever nothing else reads it.
proc free_port {block port} {
    set net [$port getNet]
    $port disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers > 0 || [llength $drivers] != 1} {
            break
        }
        set driver [lindex $drivers 0]
        if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc driven_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[regsub -all {[][]} $pin _]"]
        $iterm connect $net
    }
    return $net
}

# TILE CHAINS
# Chain c of tile t runs from port scan_in[4t+c], which the RTL already wires
# to it, to port scan_out[4t+c].
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
foreach entry $tiles {
    lassign $entry index inst
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [$block findBTerm "scan_out\[[expr {4 * $index + $chain}]\]"]
        set net [driven_net $block $inst "scan_out\[$chain\]"]
        free_port $block $port
        $port connect $net
    }
}

# TOP CHAIN
# The top's own flops form the last chain, ordered west to east along the
# strip, from scan_in[4 TILES] to scan_out[4 TILES].
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set last_chain [expr {4 * [llength $tiles]}]
set previous [[$block findBTerm "scan_in\[$last_chain\]"] getNet]
if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$last_chain\]"]
    [$block findBTerm "scan_in\[$last_chain\]"] connect $previous
}
foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [driven_net $block $inst QN]
}
set port [$block findBTerm "scan_out\[$last_chain\]"]
free_port $block $port
$port connect $previous
puts "scan: [llength $tiles] tiles with 4 chains each, top chain of [llength $flops] flops"
