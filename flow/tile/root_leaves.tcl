read_db $::env(DATABASE)
set block [ord::get_db_block]

proc cell_role {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return buffer
    }
    return sink
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOT TREE
# Walk from the clock port through buffers and stop at every gate. A root
# leaf is a net of that walk, driven by a buffer, that reaches a register's
# or a gate's clock pin directly.
set clock [$block findNet clk]
if {$clock eq "NULL"} {
    error "the database has no net clk"
}
set pending [list $clock]
set leaves {}
set leaf_points {}
set sinks 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver ""
    set loads 0
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            lappend points [centre $inst]
            continue
        }
        switch [cell_role $inst] {
            buffer {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
            gate -
            sink {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    error "clock net [$net getName] reaches pin [[$iterm getMTerm] getName] of [$inst getName]"
                }
                incr loads
                lappend points [centre $inst]
            }
        }
    }
    if {$driver eq "" || $loads == 0 || [cell_role $driver] ne "buffer"} continue
    lappend leaves [list [$net getName] $loads]
    incr sinks $loads
    set leaf_points [concat $leaf_points $points]
}
if {![llength $leaves]} {
    error "no root leaf found below clk"
}

# REACH
# Manhattan distance from each point of a 0.5 um grid over the core to the
# nearest pin of a root leaf, and from each spare cell where there are any.
proc nearest {x y} {
    set best ""
    foreach point $::leaf_points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set step [expr {$micron / 2}]
set worst 0
set worst_at {}
set points 0
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
        incr points
        set distance [nearest $x $y]
        if {$distance > $worst} {
            set worst $distance
            set worst_at [list $x $y]
        }
    }
}

# Of the spares, only the flops and clock gates take a clock.
set spares 0
set spare_worst 0
set spare_worst_name ""
set spare_sum 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match SDF* $master]} continue
    incr spares
    set distance [nearest {*}[centre $inst]]
    set spare_sum [expr {$spare_sum + $distance}]
    if {$distance > $spare_worst} {
        set spare_worst $distance
        set spare_worst_name [$inst getName]
    }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "root leaves of $::env(DATABASE)"
foreach leaf [lsort -index 0 $leaves] {
    puts $report [format "  %-40s %3d clock pins" {*}$leaf]
}
puts $report [format "root leaves: %d nets, %d clock pins, %.1f pins a net" [llength $leaves] $sinks \
    [expr {double($sinks) / [llength $leaves]}]]
puts $report [format "worst reach from the core: %.2f um, at (%.2f, %.2f) um, of %d points" [expr {$worst / double($micron)}] \
    [expr {[lindex $worst_at 0] / double($micron)}] [expr {[lindex $worst_at 1] / double($micron)}] $points]
if {$spares} {
    puts $report [format "worst reach from a spare flop or clock gate: %.2f um, %s, of %d, mean %.2f um" \
        [expr {$spare_worst / double($micron)}] $spare_worst_name $spares [expr {$spare_sum / double($micron) / $spares}]]
} else {
    puts $report "no spare flop or clock gate"
}
close $report
puts [exec cat $::env(REPORT)]
