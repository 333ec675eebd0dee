set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "fault: $text"
}

proc verdict_fail {text} {
    puts "SPARES FAIL: $text"
    exit 1
}

# SPARE CONVENTIONS
# Every group holds one cell of each function. Odd groups take the x1 master,
# even groups the x2 one.
set mix {
    inv   {INVx1_ASAP7_75t_L   INVx2_ASAP7_75t_L}
    buf   {BUFx2_ASAP7_75t_L   BUFx4_ASAP7_75t_L}
    nand2 {NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L}
    nor2  {NOR2x1_ASAP7_75t_L  NOR2x2_ASAP7_75t_L}
    ao21  {AO21x1_ASAP7_75t_L  AO21x2_ASAP7_75t_L}
    oa21  {OA21x2_ASAP7_75t_L  OA21x2_ASAP7_75t_L}
    ao22  {AO22x1_ASAP7_75t_L  AO22x2_ASAP7_75t_L}
    xor2  {XOR2x1_ASAP7_75t_L  XOR2x2_ASAP7_75t_L}
    xnor2 {XNOR2x1_ASAP7_75t_L XNOR2x2_ASAP7_75t_L}
    maj   {MAJx2_ASAP7_75t_L   MAJx3_ASAP7_75t_L}
    flop  {SDFHx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L}
    icg   {ICGx1_ASAP7_75t_L   ICGx1_ASAP7_75t_L}
    tielo {TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
    tiehi {TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
}
set functions [dict keys $mix]
set drives {x1 x2}
set flop_pins {CLK SE SI}

# LIMITS
set reach_limit 20.0            ;# um, Manhattan, cell centre to group centre
set area_share_limit 0.015      ;# of the functional cell area, tile
set bin_size 5.0                ;# um
set bin_share 0.5               ;# forward recursion's share of a footprint bin
set flop_master SDFHx1_ASAP7_75t_L

# INPUTS
# The layout is a DEF, or the layout tool's database (DB), which also
# carries dont_touch and tells FIRM from LOCKED.
foreach name {LEVEL RECORD} {
    if {![info exists env($name)] || $env($name) eq ""} {
        verdict_fail "$name is not given"
    }
}
set level $env(LEVEL)
if {$level ni {tile top}} {
    verdict_fail "LEVEL is $level, not tile or top"
}
proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}
set layout [optional DB]
if {$layout eq ""} {
    set layout [optional DEF]
    foreach name {DEF TECH_LEF CELL_LEFS} {
        if {[optional $name] eq ""} {
            verdict_fail "neither DB nor $name is given"
        }
    }
}
set area_def [optional AREA_DEF]
set libs [optional LIBS]
set spef [optional SPEF]
set table [optional TABLE]
foreach file [concat $layout $env(RECORD) $area_def $libs $spef $table] {
    if {![file readable $file]} {
        verdict_fail "$file is missing"
    }
}

# LAYOUT
if {[optional DB] ne ""} {
    read_db $env(DB)
} else {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) {
        read_lef $lef
    }
    if {$level eq "top"} {
        if {[optional TILE_LEF] eq "" || ![file readable $env(TILE_LEF)]} {
            verdict_fail "the top needs the tile's abstract (TILE_LEF)"
        }
        read_lef $env(TILE_LEF)
    }
    read_def $env(DEF)
}
foreach lib $libs {
    read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_logic {master} {
    return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc is_flop {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# RECORD
# A tab-separated line a spare (group, function, instance, master, x, y of
# its lower left in um, and perhaps its drive class) and a line a group
# (group, then its site's centre and its drive class). A line may begin with
# its kind (spare or group), and a group line may hold - for empty fields.
# A header line starts with "group" or "kind" and names no group, a comment
# with #. Any other line is a fault, since a record that is read in part
# proves nothing.
set recorded {}
set sites {}
set stream [open $env(RECORD)]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    set fields [lmap field [split [string trim $line] \t] {string trim $field}]
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#" \
            || ([string tolower [lindex $fields 0]] in {group kind} && ![regexp {^g\d\d$} [lindex $fields 1]])} {
        continue
    }
    set kind ""
    if {[lindex $fields 0] in {spare group}} {
        set kind [lindex $fields 0]
        set fields [lrange $fields 1 end]
    }
    set group [lindex $fields 0]
    if {![regexp {^g\d\d$} $group]} {
        fault "record line $number does not start with a group name: $line"
        continue
    }
    if {$kind eq "spare" || ($kind eq "" && [lindex $fields 1] in $functions)} {
        lassign $fields group function instance master x y drive
        if {[llength $fields] ni {6 7} || $function ni $functions || ![string is double -strict $x]
                || ![string is double -strict $y] || ([llength $fields] == 7 && $drive ni $drives)} {
            fault "record line $number is no spare line: $line"
            continue
        }
        dict set recorded $instance [list $group $function $master $x $y $drive]
        continue
    }
    set numbers {}
    set drive ""
    set other {}
    foreach field [lrange $fields 1 end] {
        if {[string is double -strict $field]} {
            lappend numbers $field
        } elseif {$field in $drives} {
            set drive $field
        } elseif {[string tolower $field] ni {site group centre center -}} {
            lappend other $field
        }
    }
    if {[llength $numbers] != 2 || $drive eq "" || [llength $other] > 0} {
        fault "record line $number is neither a spare nor a group: $line"
        continue
    }
    dict set sites $group [list {*}$numbers $drive]
}
close $stream
if {[dict size $sites] == 0} {
    verdict_fail "$env(RECORD) records no spare group"
}

# ECO TABLE
# A metal-only change is a table of connections: a header line that starts
# with "instance", then one line a pin (instance, pin, net and a note). A
# line on a spare_* instance is a pin of a used spare, and a line on any
# other instance is a functional pin that moves to a new net. Unlisted
# inputs of a used spare stay on its group's tie net.
set used {}
set moved_pins {}
set notes {}
if {$table ne ""} {
    set stream [open $table]
    set number 0
    set header 0
    while {[gets $stream line] >= 0} {
        incr number
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        set fields [split $line \t]
        if {!$header} {
            if {[lindex $fields 0] ne "instance"} {
                fault "table line $number is not the header (instance, pin, net, signal): $line"
            }
            set header 1
            continue
        }
        lassign $fields instance pin net note
        if {[llength $fields] ni {3 4} || ![regexp {^\S+$} $instance] || ![regexp {^\S+$} $pin]
                || ![regexp {^\S+$} $net]} {
            fault "table line $number is no connection: $line"
            continue
        }
        if {[dict exists $notes $instance/$pin]} {
            fault "table line $number lists $instance/$pin a second time"
            continue
        }
        dict set notes $instance/$pin $note
        if {[string match spare_* $instance]} {
            dict set used $instance $pin $net
        } else {
            lappend moved_pins [list $instance $pin $net]
        }
    }
    close $stream
    if {[dict size $used] == 0} {
        verdict_fail "$table lists no used spare"
    }
}

# SPARES IN THE LAYOUT
# The query for every spare is the instance name pattern spare_*.
set spares {}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(g\d\d)_([a-z0-9]+)$} $name -> group function] || $function ni $functions} {
        fault "$name matches the spare query and is no spare of the conventions"
        continue
    }
    dict set spares $name $inst
    dict lappend members $group $function
}
foreach group [dict keys $members] {
    if {![dict exists $sites $group]} {
        fault "group $group is in the layout and not in the record"
    }
}

# GROUPS
set group_centres {}
set spare_area 0.0
puts [format "%-5s %-5s %5s %18s %9s %6s %s" group drive cells "centre (um)" "area um2" ties "moved from site"]
foreach group [lsort [dict keys $sites]] {
    lassign [dict get $sites $group] site_x site_y drive
    set wanted $drive
    set class [expr {$wanted eq "x1" ? 0 : 1}]
    set low_name spare_${group}_low
    set low [$block findNet $low_name]
    if {$low eq "NULL"} {
        fault "group $group has no tie net $low_name"
    }

    set box ""
    set area 0.0
    set ties 0
    set cells 0
    foreach function $functions {
        set name spare_${group}_$function
        if {![dict exists $spares $name]} {
            fault "group $group has no $function spare ($name is missing)"
            continue
        }
        set inst [dict get $spares $name]
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + [master_area $master]}]
        set bbox [$inst getBBox]
        if {$box eq ""} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
        }

        # Master, the drive class's own, Vt included
        set expected [lindex [dict get $mix $function] $class]
        if {[$master getName] ne $expected} {
            fault "$name is resized to [$master getName], and a $wanted group takes $expected"
        }

        # Recorded location
        if {![dict exists $recorded $name]} {
            fault "$name is not in the record"
        } else {
            lassign [dict get $recorded $name] record_group record_function record_master record_x record_y record_drive
            if {$record_master ne $expected} {
                fault "$name is recorded as $record_master, and a $wanted group takes $expected"
            }
            if {$record_drive ne "" && $record_drive ne $wanted} {
                fault "$name is recorded in a $record_drive group, and group $group is $wanted"
            }
            if {abs([$bbox xMin] - $record_x * $dbu) > 1 || abs([$bbox yMin] - $record_y * $dbu) > 1} {
                fault "$name is moved to ([um [$bbox xMin]], [um [$bbox yMin]]) from its recorded location ($record_x, $record_y)"
            }
        }
        # DEF writes FIRM and LOCKED alike as FIXED, which reads back as
        # FIRM, so only a database tells them apart.
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fault "$name is [$inst getPlacementStatus], not FIRM"
        }

        # Pins: each pin that the table lists on its net, every other output
        # on no net and every other input on the group's own low net, which
        # only the group's tie-low cell drives.
        set listed [expr {[dict exists $used $name] ? [dict get $used $name] : {}}]
        set found {}
        set changed {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[dict exists $listed $pin]} {
                lappend found $pin
                set listed_net [dict get $listed $pin]
                if {$net_name eq $low_name} {
                    fault "table spare $name/$pin is left tied to $low_name, not on $listed_net"
                } elseif {$net_name ne $listed_net} {
                    fault "table spare $name/$pin is on $net_name, not on $listed_net"
                }
                continue
            }
            if {$function eq "tielo"} {
                if {$net_name ne $low_name} {
                    fault "$name/$pin does not drive $low_name"
                    lappend changed "$pin on $net_name"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    fault "spare output $name/$pin is connected to net $net_name"
                    lappend changed "$pin on $net_name"
                }
            } elseif {$function eq "flop" && $pin in $flop_pins} {
                if {$net eq "NULL"} {
                    fault "spare flop $name has its $pin pin untied"
                    lappend changed "$pin on $net_name"
                } elseif {$net_name ne $low_name} {
                    fault "spare flop $name has its $pin pin on net $net_name, not tied to $low_name"
                    lappend changed "$pin on $net_name"
                } else {
                    incr ties
                }
            } elseif {$net eq "NULL"} {
                fault "spare input $name/$pin is untied"
                lappend changed "$pin on $net_name"
            } elseif {$net_name ne $low_name} {
                fault "spare input $name/$pin is connected to net $net_name, not $low_name"
                lappend changed "$pin on $net_name"
            } else {
                incr ties
            }
        }
        foreach pin [dict keys $listed] {
            if {$pin ni $found} {
                fault "the table lists $name/$pin, and [$master getName] has no signal pin $pin"
            }
        }
        if {$table ne "" && $listed eq "" && [llength $changed] > 0} {
            fault "$name is used and missing from the table: [join $changed {, }]"
        }
    }

    # Tie net: the group's tie-low output and its spares' inputs, nothing else
    if {$low ne "NULL"} {
        if {[llength [$low getBTerms]] > 0} {
            fault "tie net $low_name reaches a pin of the level"
        }
        foreach iterm [$low getITerms] {
            set owner [[$iterm getInst] getName]
            if {![string match spare_${group}_* $owner]} {
                fault "tie net $low_name reaches $owner/[[$iterm getMTerm] getName], outside group $group"
            }
        }
    }

    set spare_area [expr {$spare_area + $area}]
    if {$box eq ""} {
        continue
    }
    lassign $box x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2.0}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    dict set group_centres $group [list $centre_x $centre_y $box]
    set moved [expr {abs($centre_x - $site_x * $dbu) + abs($centre_y - $site_y * $dbu)}]
    puts [format "%-5s %-5s %5d %18s %9.3f %6d %8s um" $group $drive $cells \
        "([um $centre_x], [um $centre_y])" $area $ties [um $moved]]
    # A legal group spans a few rows around its site, so its cells' centre
    # lies within one group's height and width of the site.
    if {$moved > [expr {($x2 - $x1) + ($y2 - $y1)}]} {
        fault "group $group is moved off its recorded site ($site_x, $site_y) to ([um $centre_x], [um $centre_y])"
    }
}
foreach name [dict keys $recorded] {
    if {![dict exists $spares $name]} {
        fault "recorded spare $name is missing from the layout"
    }
}

# USED SPARES
# A net that a used spare drives reaches exactly the pins that the table
# puts on it, and a moved functional pin stands on its listed net. A new
# net (eco_*) that the table does not name is a change that it does not
# record.
if {$table ne ""} {
    puts "used spares: [dict size $used] in $table"
    puts [format "%-22s %-22s %-5s %-24s %s" spare master pin net signal]
    set driven {}
    foreach name [lsort [dict keys $used]] {
        if {![dict exists $spares $name]} {
            fault "table spare $name is not in the layout"
            continue
        }
        set inst [dict get $spares $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set note [expr {[dict exists $notes $name/$pin] ? [dict get $notes $name/$pin] : "(not in the table)"}]
            puts [format "%-22s %-22s %-5s %-24s %s" $name [[$inst getMaster] getName] $pin \
                [expr {$net eq "NULL" ? "-" : [$net getName]}] $note]
            if {![dict exists $used $name $pin]} continue
            if {[$iterm isOutputSignal]} {
                dict set driven [dict get $used $name $pin] $name/$pin
            }
        }
    }
    foreach entry $moved_pins {
        lassign $entry name pin net_name
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm eq "NULL"} {
            fault "the table moves $name/$pin, which the layout lacks"
            continue
        }
        set net [$iterm getNet]
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        puts [format "%-22s %-22s %-5s %-24s %s" $name [[$inst getMaster] getName] $pin $actual [dict get $notes $name/$pin]]
        if {$actual ne $net_name} {
            fault "functional pin $name/$pin is on $actual, not on $net_name as the table moves it"
        }
    }

    foreach net_name [lsort [dict keys $driven]] {
        set listed {}
        foreach name [dict keys $used] {
            dict for {pin net} [dict get $used $name] {
                if {$net eq $net_name} {
                    lappend listed $name/$pin
                }
            }
        }
        foreach entry $moved_pins {
            lassign $entry name pin net
            if {$net eq $net_name} {
                lappend listed $name/$pin
            }
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fault "net $net_name of the table is not in the layout"
            continue
        }
        set reached {}
        set drivers 0
        foreach iterm [$net getITerms] {
            lappend reached [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            fault "net $net_name has $drivers drivers"
        }
        if {[llength [$net getBTerms]] > 0} {
            fault "net $net_name of [dict get $driven $net_name] reaches a pin of the level"
        }
        foreach pin $reached {
            if {$pin ni $listed} {
                fault "net $net_name of [dict get $driven $net_name] reaches $pin, which the table does not list"
            }
        }
        foreach pin $listed {
            if {$pin ni $reached} {
                fault "net $net_name of [dict get $driven $net_name] misses $pin, which the table lists"
            }
        }
        set loads [lmap pin $reached {expr {$pin eq [dict get $driven $net_name] ? [continue] : $pin}}]
        puts "net $net_name: [dict get $driven $net_name] to [join $loads {, }]"
    }
    set named [concat [lmap entry $moved_pins {lindex $entry 2}] {*}[lmap name [dict keys $used] {dict values [dict get $used $name]}]]
    foreach net [$block getNets] {
        if {[string match eco_* [$net getName]] && [$net getName] ni $named} {
            fault "net [$net getName] is in the layout and not in the table"
        }
    }
}

# DONT_TOUCH
# DEF has no field for it, so it is judged only where the layout carries it,
# and always on a database.
set carried [expr {[optional DB] ne ""}]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        set carried 1
        break
    }
}
# The ECO stage clears it on the used spares, so theirs is reported only.
if {$carried} {
    set released {}
    foreach name [dict keys $spares] {
        if {[dict exists $used $name]} {
            if {![[dict get $spares $name] isDoNotTouch]} {
                lappend released $name
            }
        } elseif {![[dict get $spares $name] isDoNotTouch]} {
            fault "$name is not dont_touch"
        }
    }
    foreach group [dict keys $sites] {
        set low [$block findNet spare_${group}_low]
        if {$low ne "NULL" && ![$low isDoNotTouch]} {
            fault "tie net spare_${group}_low is not dont_touch"
        }
    }
    if {$table eq ""} {
        puts "dont_touch: judged on every spare and tie net"
    } else {
        puts "dont_touch: judged on every unused spare and tie net, cleared on [llength $released]\
            of [dict size $used] used spares"
    }
} else {
    puts "dont_touch: the layout carries none, so it is not judged here"
}

# NEIGHBOURS
# Neighbouring groups differ in drive, so that a spare driving a long wire
# finds the other strength close by. In the tile every group has one of the
# other class within twice the reach, where the two groups' reaches meet.
# Along the strip the classes alternate in order.
set neighbour_limit [expr {2 * $reach_limit}]
if {$level eq "tile"} {
    set widest 0.0
    foreach group [lsort [dict keys $group_centres]] {
        lassign [dict get $group_centres $group] x y
        set best ""
        foreach other [dict keys $group_centres] {
            if {[lindex [dict get $sites $other] 2] eq [lindex [dict get $sites $group] 2]} continue
            lassign [dict get $group_centres $other] other_x other_y
            set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best eq ""} {
            fault "group $group has no group of the other drive class"
            continue
        }
        set widest [expr {max($widest, $best)}]
        if {$best > $neighbour_limit} {
            fault [format "group %s is %.1f um from the nearest group of the other drive class, over %.1f um" \
                $group $best $neighbour_limit]
        }
    }
    puts [format "neighbours: every group has one of the other drive class within %.1f um (limit %.1f um)" \
        $widest $neighbour_limit]
} else {
    set order [lsort -real -index 1 [lmap group [dict keys $group_centres] {
        list $group [lindex [dict get $group_centres $group] 0]
    }]]
    set previous ""
    foreach entry $order {
        set group [lindex $entry 0]
        if {$previous ne "" && [lindex [dict get $sites $group] 2] eq [lindex [dict get $sites $previous] 2]} {
            fault "groups $previous and $group stand next to each other along the strip with the same drive class"
        }
        set previous $group
    }
    puts "neighbours: [llength $order] groups along the strip, drive classes in turn"
}

# FUNCTIONAL CELLS
set functional {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[is_logic [$inst getMaster]]} {
        lappend functional $inst
    }
}

# AREA
# Every flop counts as the scan flop, as in the floorplan's utilization line.
# AREA_DEF names the layout whose functional cells are the base (the tile's
# floorplan), or else the checked layout's own serve.
set flop_area [master_area [$db findMaster $flop_master]]
set base_area 0.0
if {$area_def ne ""} {
    set stream [open $area_def]
    set inside 0
    set declared -1
    set listed 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^\s*END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            incr listed
            if {[string match spare_* $name]} continue
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                if {$master_name ne "mlse_tile"} {
                    fault "$area_def names master $master_name, which no library holds"
                }
                continue
            }
            if {[$master getType] ne "CORE"} continue
            set base_area [expr {$base_area + ([is_flop $master] ? $flop_area : [master_area $master])}]
        }
    }
    close $stream
    if {$listed != $declared} {
        fault "$area_def declares $declared components and lists $listed"
    }
    set base_source $area_def
} else {
    foreach inst $functional {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set base_area [expr {$base_area + ([is_flop $master] ? $flop_area : [master_area $master])}]
    }
    set base_source $layout
}
set share [expr {$base_area > 0 ? $spare_area / $base_area : 1.0}]
puts [format "area: %d spares in %d groups, %.2f um2, %.2f%% of %.1f um2 of functional cells in %s%s" \
    [dict size $spares] [dict size $sites] $spare_area [expr {100 * $share}] $base_area $base_source \
    [expr {$level eq "top" ? ", not judged at the top" : ""}]]
if {$level eq "tile" && $share > $area_share_limit} {
    fault [format "spare area %.2f um2 is %.2f%% of the functional cells, over %.1f%%" \
        $spare_area [expr {100 * $share}] [expr {100 * $area_share_limit}]]
}

# FORWARD RECURSION
# The netlist is flat and only registers keep their unit's name, so the
# forward recursion is its registers (u_forward_acs.*) and every cell whose
# fan-out ends at their data pins and nowhere else.
proc stops_cone {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc mark_cone {nets} {
    set marked {}
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set inst [driver $net]
        if {$inst eq "NULL" || [stops_cone [$inst getMaster]] || [dict exists $marked $inst]} continue
        dict set marked $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $marked
}

if {$level eq "tile"} {
    set forward_registers {}
    set forward_nets {}
    set other_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![stops_cone $master]} continue
        set forward [string match u_forward_acs.* [$inst getName]]
        if {$forward} {
            dict set forward_registers $inst 1
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$forward && [[$iterm getMTerm] getName] eq "D"} {
                lappend forward_nets [$iterm getNet]
            } else {
                lappend other_nets [$iterm getNet]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend other_nets [$bterm getNet]
        }
    }
    set forward_cone [mark_cone $forward_nets]
    set other_cone [mark_cone $other_nets]
    set forward_cells $forward_registers
    foreach inst [dict keys $forward_cone] {
        if {![dict exists $other_cone $inst]} {
            dict set forward_cells $inst 1
        }
    }
    if {[dict size $forward_registers] == 0} {
        fault "no u_forward_acs register in the layout, so its footprint is unknown"
    }
    set forward_area 0.0
    foreach inst [dict keys $forward_cells] {
        set forward_area [expr {$forward_area + [master_area [$inst getMaster]]}]
    }
    puts [format "forward recursion: %d registers, %d cells, %.1f um2" \
        [dict size $forward_registers] [dict size $forward_cells] $forward_area]

    # FOOTPRINT
    # Each cell's area is shared among the 5 um bins that it overlaps.
    set bin [expr {round($bin_size * $dbu)}]
    set columns [expr {int(ceil(double([$core dx]) / $bin))}]
    set rows [expr {int(ceil(double([$core dy]) / $bin))}]
    set bin_area {}
    set bin_forward {}
    foreach inst $functional {
        set box [$inst getBBox]
        set forward [dict exists $forward_cells $inst]
        set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
        set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
        set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
        set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
        for {set column $first_column} {$column <= $last_column} {incr column} {
            set left [expr {[$core xMin] + $column * $bin}]
            set width [expr {min([$box xMax], $left + $bin) - max([$box xMin], $left)}]
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set bottom [expr {[$core yMin] + $row * $bin}]
                set height [expr {min([$box yMax], $bottom + $bin) - max([$box yMin], $bottom)}]
                if {$width <= 0 || $height <= 0} continue
                set key $column,$row
                dict incr bin_area $key [expr {$width * $height}]
                if {$forward} {
                    dict incr bin_forward $key [expr {$width * $height}]
                }
            }
        }
    }
    set footprint {}
    foreach key [dict keys $bin_forward] {
        if {[dict get $bin_forward $key] >= $bin_share * [dict get $bin_area $key]} {
            dict set footprint $key 1
        }
    }
    puts [format "footprint: %d bins of %.0f um, %.0f um2" [dict size $footprint] $bin_size \
        [expr {[dict size $footprint] * $bin_size * $bin_size}]]
    foreach group [lsort [dict keys $group_centres]] {
        set inside ""
        foreach function $functions {
            set name spare_${group}_$function
            if {![dict exists $spares $name]} continue
            set box [[dict get $spares $name] getBBox]
            for {set column [expr {([$box xMin] - [$core xMin]) / $bin}]} \
                    {$column <= ([$box xMax] - 1 - [$core xMin]) / $bin} {incr column} {
                for {set row [expr {([$box yMin] - [$core yMin]) / $bin}]} \
                        {$row <= ([$box yMax] - 1 - [$core yMin]) / $bin} {incr row} {
                    if {[dict exists $footprint $column,$row] && $inside eq ""} {
                        set inside "$name in the bin at ([um [expr {[$core xMin] + $column * $bin}]],\
                            [um [expr {[$core yMin] + $row * $bin}]])"
                    }
                }
            }
        }
        if {$inside ne ""} {
            fault "group $group lies inside the forward recursion's footprint: $inside"
        }
    }

    # REACH
    # Every functional cell outside the forward recursion lies within 20 um
    # Manhattan of some group's centre.
    set worst 0.0
    set worst_cell ""
    set beyond 0
    set checked 0
    set centres [lmap group [dict keys $group_centres] {lrange [dict get $group_centres $group] 0 1}]
    foreach inst $functional {
        if {[dict exists $forward_cells $inst]} continue
        incr checked
        lassign [centre [$inst getBBox]] x y
        set best 1e30
        foreach point $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [$inst getName]
        }
        if {$best > $reach_limit * $dbu} {
            incr beyond
        }
    }
    puts "reach: $checked functional cells outside the forward recursion, the farthest [um $worst] um\
        from a group centre ($worst_cell), $beyond beyond $reach_limit um"
    if {$beyond > 0} {
        fault "$beyond functional cells lie farther than $reach_limit um from every group centre,\
            the worst $worst_cell at [um $worst] um"
    }
}

# PLACES OF CHANGE
# Reported only: the nearest group to each unit where changes are most
# likely (tile), and the widest step between groups along the strip (top).
proc nearest_group {x y} {
    set best 1e30
    set nearest ""
    foreach group [dict keys $::group_centres] {
        lassign [dict get $::group_centres $group] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $group
        }
    }
    return [list $nearest $best]
}

if {$level eq "tile"} {
    foreach pattern {u_llr_unit* u_llr_scale* u_tile_sequencer* u_tap_control*} {
        set x 0.0
        set y 0.0
        set count 0
        foreach inst $functional {
            if {![string match $pattern [$inst getName]]} continue
            lassign [centre [$inst getBBox]] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
            incr count
        }
        if {$count == 0} {
            puts "unit $pattern: no cell"
            continue
        }
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        lassign [nearest_group $x $y] nearest distance
        puts "unit $pattern: $count cells around ([um $x], [um $y]), group $nearest at [um $distance] um"
    }
} else {
    set positions [lsort -real [lmap group [dict keys $group_centres] {lindex [dict get $group_centres $group] 0}]]
    set widest 0.0
    for {set index 1} {$index < [llength $positions]} {incr index} {
        set widest [expr {max($widest, [lindex $positions $index] - [lindex $positions [expr {$index - 1}]])}]
    }
    puts "strip: [llength $positions] groups, the widest step between neighbours [um $widest] um"
}

# WIRES OF A NET
# Pins and routed segments as boxes, for distances to a net.
proc net_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set last [$decoder getPoint]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                lassign $last x1 y1
                lassign $point x2 y2
                lappend boxes [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            } else {
                lassign $point x y
                lappend boxes [list $x $y $x $y]
            }
            set last $point
        }
    }
    return $boxes
}

proc box_distance {x y boxes} {
    set best 1e30
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# TILE CLOCK NETS AT THE TOP
# No spare may sit on, or within a site of, a net into a tile's clock pin,
# because tapping one moves neighbour skew and the chain hops' hold.
if {$level eq "top"} {
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set site_height [$site getHeight]
    set tile_clock_nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set tile_clock_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    puts "tile clock nets: [dict size $tile_clock_nets]"
    if {[dict size $tile_clock_nets] == 0} {
        fault "no net reaches a tile's clock pin"
    }
    foreach net_name [dict keys $tile_clock_nets] {
        set net [dict get $tile_clock_nets $net_name]
        set boxes [net_boxes $net]
        foreach iterm [$net getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} {
                fault "spare pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on tile clock net $net_name"
            }
        }
        foreach name [dict keys $spares] {
            set box [[dict get $spares $name] getBBox]
            set x1 [expr {[$box xMin] - $site_width}]
            set x2 [expr {[$box xMax] + $site_width}]
            set y1 [expr {[$box yMin] - $site_height}]
            set y2 [expr {[$box yMax] + $site_height}]
            foreach shape $boxes {
                lassign $shape a1 b1 a2 b2
                if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
                    fault "spare $name lies within a site of tile clock net $net_name"
                    break
                }
            }
        }
    }
    foreach group [dict keys $sites] {
        if {[dict exists $tile_clock_nets spare_${group}_low]} {
            fault "tie net spare_${group}_low reaches a tile's clock pin"
        }
    }
}

# FREE CLOCK ROOT LEAVES
# A root leaf is a clock net driven by a tree buffer whose path from clk
# passes no clock gate, and which drives register or clock gate clock pins.
proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

set clock_port [$block findBTerm clk]
set leaves {}
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fault "the layout has no clk port net"
} else {
    set nets [list [list [$clock_port getNet] 0]]
    set seen {}
    while {[llength $nets] > 0} {
        lassign [lindex $nets end] net buffered
        set nets [lreplace $nets end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} continue
            if {[is_clock_sink $iterm]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] 1]
                    }
                }
            }
        }
        if {$buffered && $sinks > 0} {
            lappend leaves $net
        }
    }
}

if {[llength $leaves] == 0} {
    puts "clock source: no clock tree in the layout, so the groups' reach to a root leaf is not applicable"
} else {
    set timed [expr {[llength $libs] > 0}]
    if {!$timed} {
        fault "the layout has a clock tree and no Liberty files are given for the leaves' latency"
    } else {
        if {$spef ne ""} {
            read_spef $spef
            set parasitics "parasitics from $spef"
        } else {
            set parasitics "no parasitics"
        }
        create_clock -name clk -period 1000 [get_ports clk]
        set_propagated_clock [all_clocks]

        # The arrival midway between early and late, as in the clock check.
        proc arrival {pin} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq "" || abs($early) > 1e9 || abs($late) > 1e9} {
                return ""
            }
            return [expr {($early + $late) / 2.0}]
        }
        set total 0.0
        set count 0
        foreach pin [all_registers -clock_pins] {
            if {[string match spare_* [get_full_name $pin]]} continue
            set time [arrival $pin]
            if {$time ne ""} {
                set total [expr {$total + $time}]
                incr count
            }
        }
        if {$count == 0} {
            fault "no register has a clock arrival, so latencies cannot be compared"
            set mean 0.0
        } else {
            set mean [expr {$total / $count}]
        }
        puts [format "clock source: %d free-clock root leaves, mean latency of %d registers %.1f ps (SS, %s)" \
            [llength $leaves] $count $mean $parasitics]
    }

    set leaf_boxes {}
    foreach net $leaves {
        lappend leaf_boxes $net [net_boxes $net]
    }
    set leaf_latency {}
    puts [format "%-5s %-44s %12s %12s %12s" group "nearest root leaf" "distance um" "latency ps" "to mean ps"]
    foreach group [lsort [dict keys $group_centres]] {
        set name spare_${group}_icg
        if {![dict exists $spares $name]} continue
        set iterm [[dict get $spares $name] findITerm CLK]
        lassign [centre [$iterm getBBox]] x y
        set best 1e30
        set nearest ""
        foreach {net boxes} $leaf_boxes {
            set distance [box_distance $x $y $boxes]
            if {$distance < $best} {
                set best $distance
                set nearest $net
            }
        }
        set latency ""
        if {$timed && ![dict exists $leaf_latency $nearest]} {
            set times {}
            foreach pin [get_pins -of_objects [get_nets [$nearest getName]]] {
                if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "CLK"} continue
                set time [arrival $pin]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {[llength $times] == 0} {
                fault "root leaf [$nearest getName] has no timed clock pin"
                dict set leaf_latency $nearest ""
            } else {
                dict set leaf_latency $nearest [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            }
        }
        if {$timed} {
            set latency [dict get $leaf_latency $nearest]
        }
        if {$latency eq ""} {
            puts [format "%-5s %-44s %12s %12s %12s" $group [$nearest getName] [um $best] - -]
        } else {
            puts [format "%-5s %-44s %12s %12.1f %+12.1f" $group [$nearest getName] [um $best] $latency [expr {$latency - $mean}]]
        }
    }
}

# VERDICT
if {[llength $faults] > 0} {
    puts "SPARES FAIL: [llength $faults] faults"
    exit 1
}
if {$table eq ""} {
    puts "SPARES PASS: [dict size $sites] groups, [dict size $spares] spares"
} else {
    puts "SPARES PASS: [dict size $sites] groups, [dict size $spares] spares, [dict size $used] used as $table gives"
}
