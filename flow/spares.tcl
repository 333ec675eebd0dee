# SPARE MIX
# One cell a function in every group, by drive class. Neighbouring groups
# take the other class: the tile alternates by row of its grid, the strip
# by the groups' order along it.
set ::spare_mix {
    inv    INVx1_ASAP7_75t_L    INVx2_ASAP7_75t_L
    buf    BUFx2_ASAP7_75t_L    BUFx4_ASAP7_75t_L
    nand2  NAND2x1_ASAP7_75t_L  NAND2x2_ASAP7_75t_L
    nor2   NOR2x1_ASAP7_75t_L   NOR2x2_ASAP7_75t_L
    ao21   AO21x1_ASAP7_75t_L   AO21x2_ASAP7_75t_L
    oa21   OA21x2_ASAP7_75t_L   OA21x2_ASAP7_75t_L
    ao22   AO22x1_ASAP7_75t_L   AO22x2_ASAP7_75t_L
    xor2   XOR2x1_ASAP7_75t_L   XOR2x2_ASAP7_75t_L
    xnor2  XNOR2x1_ASAP7_75t_L  XNOR2x2_ASAP7_75t_L
    maj    MAJx2_ASAP7_75t_L    MAJx3_ASAP7_75t_L
    flop   SDFHx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
    icg    ICGx1_ASAP7_75t_L    ICGx1_ASAP7_75t_L
    tielo  TIELOx1_ASAP7_75t_L  TIELOx1_ASAP7_75t_L
    tiehi  TIEHIx1_ASAP7_75t_L  TIEHIx1_ASAP7_75t_L
}

proc spare_group_name {number} {
    return [format g%02d $number]
}

proc spare_drive {number} {
    return [expr {$number % 2 ? "x1" : "x2"}]
}

# Drive class of a placed group, from its inverter's master
proc group_drive {block group} {
    set master [[[$block findInst spare_${group}_inv] getMaster] getName]
    return [expr {$master eq [spare_master inv x1] ? "x1" : "x2"}]
}

proc spare_master {function drive} {
    foreach {name x1 x2} $::spare_mix {
        if {$name eq $function} {
            return [expr {$drive eq "x1" ? $x1 : $x2}]
        }
    }
    error "spare function $function is not in the mix"
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Area of one group of the given drive class, in um2
proc spare_group_area {drive} {
    set area 0.0
    foreach {function x1 x2} $::spare_mix {
        set area [expr {$area + [master_area [[ord::get_db] findMaster [spare_master $function $drive]]]}]
    }
    return $area
}

# Cells that carry function: no spare, tap, fill or decap
proc functional_insts {block} {
    set insts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_spare $inst] || [$master isFiller] || [$master isBlock]} continue
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
        lappend insts $inst
    }
    return $insts
}

# UNITS BY CONNECTIVITY
# The netlist is flat, so only registers keep their unit's name. A logic cell
# belongs to a unit when every register that its outputs reach is of that
# unit. Clock gates count as registers of their own unit.
proc unit_of_name {name} {
    if {[regexp {^(u_[a-z_]+)[.\\]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc reached_units {inst} {
    set key [$inst getName]
    if {[info exists ::reached($key)]} {
        return $::reached($key)
    }
    set ::reached($key) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            lappend units port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[[$next getMaster] isSequential] || [string match ICG* [[$next getMaster] getName]]} {
                lappend units [unit_of_name [$next getName]]
            } else {
                lappend units {*}[reached_units $next]
            }
        }
    }
    set ::reached($key) [lsort -unique $units]
    return $::reached($key)
}

proc unit_members {block units} {
    array unset ::reached
    set members {}
    foreach inst [functional_insts $block] {
        set unit [unit_of_name [$inst getName]]
        if {$unit eq ""} {
            set reached [reached_units $inst]
            if {[llength $reached] == 1} {
                set unit [lindex $reached 0]
            }
        }
        if {$unit in $units} {
            lappend members $inst
        }
    }
    return $members
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# FOOTPRINT
# The core is cut into square bins. A bin belongs to the footprint when the
# given cells make up at least half of the cell area whose centres fall in it.
proc footprint_bins {block members bin} {
    set core [$block getCoreArea]
    set member_set {}
    foreach inst $members {
        dict set member_set [$inst getName] 1
    }
    array set total {}
    array set owned {}
    foreach inst [functional_insts $block] {
        if {![$inst isPlaced]} continue
        lassign [inst_centre $inst] x y
        set key [expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]
        set area [master_area [$inst getMaster]]
        set total($key) [expr {[info exists total($key)] ? $total($key) + $area : $area}]
        if {[dict exists $member_set [$inst getName]]} {
            set owned($key) [expr {[info exists owned($key)] ? $owned($key) + $area : $area}]
        }
    }
    set bins {}
    foreach key [array names owned] {
        if {$owned($key) >= 0.5 * $total($key)} {
            dict set bins $key 1
        }
    }
    return $bins
}

# Whether a box (dbu) overlaps a footprint bin
proc box_in_footprint {block bins bin x1 y1 x2 y2} {
    set core [$block getCoreArea]
    set first_column [expr {($x1 - [$core xMin]) / $bin}]
    set last_column [expr {($x2 - 1 - [$core xMin]) / $bin}]
    set first_row [expr {($y1 - [$core yMin]) / $bin}]
    set last_row [expr {($y2 - 1 - [$core yMin]) / $bin}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            if {[dict exists $bins $column,$row]} {
                return 1
            }
        }
    }
    return 0
}

# GROUP
# The group's cells are set down in three rows round the point on free sites
# of those rows, clear of fixed cells, every input on the group's low net.
proc create_spare_group {block number x y {drive ""}} {
    set db [ord::get_db]
    set group [spare_group_name $number]
    if {$drive eq ""} {
        set drive [spare_drive $number]
    }
    set low [odb::dbNet_create $block spare_${group}_low]

    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [lindex [$row getOrigin] 1] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set middle 0
    foreach entry $rows {
        if {[lindex $entry 0] > $y} break
        incr middle
    }
    set middle [expr {max(1, min([llength $rows] - 2, $middle - 1))}]

    set insts {}
    set width 0
    foreach {function x1 x2} $::spare_mix {
        set master [$db findMaster [spare_master $function $drive]]
        set inst [odb::dbInst_create $block $master spare_${group}_$function]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend insts $inst
        incr width [$master getWidth]
    }
    [[$block findInst spare_${group}_tielo] findITerm L] connect $low

    # Fixed cells in reach of the group's rows
    set row_height [[[lindex $rows 0 1] getSite] getHeight]
    set low_y [lindex $rows [expr {$middle - 1}] 0]
    set high_y [expr {[lindex $rows [expr {$middle + 1}] 0] + $row_height}]
    set blockers {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $low_y || [$box yMin] >= $high_y} continue
        if {[$box xMax] < $x - $width || [$box xMin] > $x + $width} continue
        lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set row_width [expr {$width / 3}]
    set placed 0
    set line 0
    set cursor {}
    foreach inst $insts {
        if {$placed >= $row_width && $line < 2} {
            incr line
            set cursor {}
            set placed 0
        }
        set row [lindex $rows [expr {$middle - 1 + $line}] 1]
        set site [[$row getSite] getWidth]
        set origin_x [lindex [$row getOrigin] 0]
        set bottom [lindex [$row getOrigin] 1]
        if {$cursor eq ""} {
            set cursor [expr {$origin_x + (($x - $row_width / 2 - $origin_x) / $site) * $site}]
        }
        set cell_width [[$inst getMaster] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $blockers {
                lassign $box x1 y1 x2 y2
                if {$y2 <= $bottom || $y1 >= $bottom + $row_height} continue
                if {$x2 <= $cursor || $x1 >= $cursor + $cell_width} continue
                set cursor [expr {$origin_x + (($x2 - $origin_x + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr cursor $cell_width
        incr placed $cell_width
    }
    $low setDoNotTouch 1
    return $insts
}

# Half width and half height of a group's box in dbu, with room for legalization
proc spare_group_reach {block} {
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width 0
    foreach {function x1 x2} $::spare_mix {
        incr width [[[ord::get_db] findMaster [spare_master $function x2]] getWidth]
    }
    return [list [expr {$width / 6 + 3 * $dbu / 2}] [expr {2 * $row_height + $dbu}]]
}

proc group_insts {block group} {
    set insts {}
    foreach {function x1 x2} $::spare_mix {
        set inst [$block findInst spare_${group}_$function]
        if {$inst ne "NULL"} {
            lappend insts $inst
        }
    }
    return $insts
}

proc group_box {insts} {
    set x1 {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# Group names and centres (dbu) of every spare group in the block
proc spare_groups {block} {
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(g\d\d)_tielo$} [$inst getName] -> group]} {
            lassign [group_box [group_insts $block $group]] x1 y1 x2 y2
            lappend groups [list $group [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    }
    return [lsort -index 0 $groups]
}

# Worst Manhattan distance from a cell to its nearest point, as the distance
# and the cell's name. Cells are {name x y} and points {x y}, in dbu.
proc worst_distance {cells points} {
    set worst 0
    set worst_name ""
    foreach cell $cells {
        lassign $cell name x y
        set nearest {}
        foreach point $points {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
    }
    return [list $worst $worst_name]
}

proc cell_points {insts} {
    return [lmap inst $insts {list [$inst getName] {*}[inst_centre $inst]}]
}

# RECORD
# One line a group with its centre and drive, one line a spare with its
# master and lower left corner, in um.
proc write_spare_record {block path} {
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $path w]
    puts $stream [join {kind group function instance master x_um y_um drive} \t]
    foreach entry [spare_groups $block] {
        lassign $entry group x y
        set drive [group_drive $block $group]
        puts $stream [join [list group $group - - - [format %.3f [expr {$x / double($dbu)}]] \
                                [format %.3f [expr {$y / double($dbu)}]] $drive] \t]
        foreach {function x1 x2} $::spare_mix {
            set inst [$block findInst spare_${group}_$function]
            lassign [$inst getLocation] left bottom
            puts $stream [join [list spare $group $function [$inst getName] [[$inst getMaster] getName] \
                                    [format %.3f [expr {$left / double($dbu)}]] \
                                    [format %.3f [expr {$bottom / double($dbu)}]] $drive] \t]
        }
    }
    close $stream
}

# SPARES AGAINST THE RECORD
# Every recorded spare must still stand with its master at its place, fixed
# and dont_touch, with every input on its group's low net and no output on
# a net but the low tie's. No other instance may carry the spare prefix.
proc compare_spares {block path} {
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $path]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    set failures {}
    set recorded {}
    foreach line $lines {
        lassign [split $line \t] kind group function name master x y
        if {$kind ne "spare"} continue
        dict set recorded $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failures "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend failures "$name is [[$inst getMaster] getName], recorded as $master"
        }
        lassign [$inst getLocation] left bottom
        if {abs($left - round($x * $dbu)) > 0 || abs($bottom - round($y * $dbu)) > 0} {
            lappend failures [format "%s stands at %.3f %.3f, recorded at %s %s" $name \
                                  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] $x $y]
        }
        if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
            lappend failures "$name is [$inst getPlacementStatus], dont_touch [$inst isDoNotTouch]"
        }
        set low spare_${group}_low
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {[$iterm isInputSignal] && $net_name ne $low} {
                lappend failures "$name/$pin is on '$net_name', not on $low"
            }
            if {[$iterm isOutputSignal] && $net_name ne "" && !($function eq "tielo" && $net_name eq $low)} {
                lappend failures "$name/$pin drives $net_name"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[is_spare $inst] && ![dict exists $recorded [$inst getName]]} {
            lappend failures "[$inst getName] is not in the record"
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low [$net getName]]} {
            if {![$net isDoNotTouch]} {
                lappend failures "[$net getName] is not dont_touch"
            }
            foreach iterm [$net getITerms] {
                if {![is_spare [$iterm getInst]]} {
                    lappend failures "[$net getName] reaches [[$iterm getInst] getName]"
                }
            }
        }
    }
    puts "spares: [dict size $recorded] recorded, [llength $failures] differences"
    foreach failure [lrange $failures 0 19] {
        puts "spares: $failure"
    }
    return [llength $failures]
}
