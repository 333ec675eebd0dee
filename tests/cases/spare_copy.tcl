# A copy of a placed level with spare groups of the conventions added, and
# its record, to try the spare check on a layout of full size. Groups are
# packed around their sites without legalization, so they may overlap
# functional cells. The copy is written to OUT_DEF and OUT_RECORD, and its
# netlist to OUT_VERILOG and its database to OUT_DB where those are given.
if {[info exists env(DB)]} {
    read_db $env(DB)
} else {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
    if {$env(LEVEL) eq "top"} {
        read_lef $env(TILE_LEF)
    }
    read_def $env(DEF)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

set mix {
    inv {INVx1 INVx2} buf {BUFx2 BUFx4} nand2 {NAND2x1 NAND2x2} nor2 {NOR2x1 NOR2x2}
    ao21 {AO21x1 AO21x2} oa21 {OA21x2 OA21x2} ao22 {AO22x1 AO22x2} xor2 {XOR2x1 XOR2x2}
    xnor2 {XNOR2x1 XNOR2x2} maj {MAJx2 MAJx3} flop {SDFHx1 SDFHx1} icg {ICGx1 ICGx1}
    tielo {TIELOx1 TIELOx1} tiehi {TIEHIx1 TIEHIx1}
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# SITES
proc centroid {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set sites {}
if {$env(LEVEL) eq "tile"} {
    # Registers of the forward recursion mark the area that the grid avoids.
    set forward {}
    foreach inst [$block getInsts] {
        if {[string match u_forward_acs.* [$inst getName]]} {
            set box [$inst getBBox]
            lappend forward [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pitch [expr {round($env(PITCH) * $dbu)}]
    set keep [expr {round(5.0 * $dbu)}]
    set line 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set offset [expr {$line % 2 ? $pitch / 2 : $pitch / 4}]
        for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
            set near 0
            foreach box $forward {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 - $keep && $x < $x2 + $keep && $y > $y1 - $keep && $y < $y2 + $keep} {
                    set near 1
                }
            }
            if {!$near} {
                lappend sites [list $x $y]
            }
        }
        incr line
    }
    foreach pattern {u_llr_unit* u_llr_scale* u_tile_sequencer* u_tap_control*} {
        set point [centroid $pattern]
        if {$point ne ""} {
            lappend sites $point
        }
    }
} else {
    set bottom [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    set y [expr {([$core yMin] + $bottom) / 2}]
    set step [expr {round(50.0 * $dbu)}]
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        lappend sites [list $x $y]
    }
}

# GROUPS
set record [open $env(OUT_RECORD) w]
puts $record "group\tfunction\tinstance\tmaster\tx\ty"
set number 0
set group_lines {}
foreach site $sites {
    incr number
    lassign $site site_x site_y
    set group [format g%02d $number]
    set class [expr {$number % 2 ? 0 : 1}]
    set low [odb::dbNet_create $block spare_${group}_low]
    set width_limit [expr {round(2.7 * $dbu)}]
    set left [expr {$site_x - $width_limit / 2}]
    set left [expr {$left - ($left - [$core xMin]) % $site_width}]
    set bottom [expr {$site_y - $row_height}]
    set bottom [expr {$bottom - ($bottom - [$core yMin]) % $row_height}]
    set x $left
    set y $bottom
    set box {}
    foreach {function masters} $mix {
        set master [$db findMaster [lindex $masters $class]_ASAP7_75t_L]
        if {$x + [$master getWidth] > $left + $width_limit} {
            set x $left
            incr y $row_height
        }
        set name spare_${group}_$function
        set inst [odb::dbInst_create $block $master $name]
        set flipped [expr {(($y - [$core yMin]) / $row_height) % 2}]
        $inst setOrient [expr {$flipped ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$function eq "tielo" || ([$iterm isInputSignal] && $function ne "tiehi")} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
        set inst_box [$inst getBBox]
        puts $record "$group\t$function\t$name\t[$master getName]\t[um [$inst_box xMin]]\t[um [$inst_box yMin]]"
        lappend box [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]
        incr x [$master getWidth]
    }
    $low setDoNotTouch 1
    set xs [lmap {x1 y1 x2 y2} $box {list $x1 $x2}]
    set ys [lmap {x1 y1 x2 y2} $box {list $y1 $y2}]
    set xs [concat {*}$xs]
    set ys [concat {*}$ys]
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    lappend group_lines "$group\t[um $centre_x]\t[um $centre_y]\t[expr {$class ? "x2" : "x1"}]"
}
foreach line $group_lines {
    puts $record $line
}
close $record
write_def $env(OUT_DEF)
if {[info exists env(OUT_DB)]} {
    write_db $env(OUT_DB)
}
if {[info exists env(OUT_VERILOG)]} {
    write_verilog $env(OUT_VERILOG)
}
puts "spare copy: $number groups written to $env(OUT_DEF)"
