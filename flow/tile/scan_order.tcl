# FLOPS BY CLOCK LEAF
# Ports have their own buffers by now, and the chains start and end behind
# them. After the tree is built the chains are stitched again, leaf by leaf. Flops
# on one leaf net share their whole clock path, so a shift hop between them
# has no skew and no derated clock path, and needs no hold buffer. The chains
# keep the order of the first stitch at the level of leaves: each takes a
# quarter of the flops by x, climbs the west half of its quarter and comes
# down the east half.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaves [$clock_net getName] [list $inst $x $y]
}

set groups {}
set flop_count 0
dict for {name flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
    }
    set count [llength $flops]
    incr flop_count $count
    lappend groups [list $flops [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set groups [lsort -integer -index 1 $groups]
set chain_count 4
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]

# CHAINS OF LEAVES
set chains {}
set chain {}
set filled 0
foreach group $groups {
    lappend chain $group
    incr filled [lindex $group 3]
    if {$filled >= $per_chain && [llength $chains] < $chain_count - 1} {
        lappend chains $chain
        set chain {}
        set filled 0
    }
}
lappend chains $chain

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
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set size 0
    foreach group $chain {
        incr size [lindex $group 3]
    }
    set up {}
    set down {}
    set taken 0
    foreach group $chain {
        if {$taken < $size / 2} {
            lappend up $group
        } else {
            lappend down $group
        }
        incr taken [lindex $group 3]
    }
    set order {}
    foreach group [lsort -integer -index 2 $up] {
        lappend order {*}[lsort -integer -index 2 [lindex $group 0]]
    }
    foreach group [lsort -integer -decreasing -index 2 $down] {
        lappend order {*}[lsort -integer -decreasing -index 2 [lindex $group 0]]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [$previous getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst QN]
    }

    # The port keeps its buffers, and the first of them moves to the new
    # last flop.
    set buffer [[lindex [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] 0] getInst]
    while 1 {
        set feed [[$buffer findITerm A] getNet]
        set drivers [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength [$feed getITerms]] != 2 || [llength $drivers] != 1
            || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} break
        set buffer [lindex $drivers 0]
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    puts "scan chain $index: [llength $order] flops on [llength $chain] clock leaves"
}

# UNUSED OUTPUT NETS
# A flop output net that the first stitch made and that now drives nothing.
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "QN"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        odb::dbNet_destroy $net
    }
}
