# TARGETS
# The outline is sized from the functional cells at 60%, within one point.
# The spares (spare_*) come on top, and the start with them must stay within
# two points. The tile stands about three times as tall as it is wide.
set utilization_target 0.60
set outline_band 0.01
set spares_band 0.02
set aspect_target 3.0
set aspect_band 0.10

set faults {}

# LAYOUT
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
if {![file readable $env(DEF)]} {
    puts "UTILIZATION FAIL: $env(DEF) is missing"
    exit 1
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne "mlse_tile"} {
    lappend faults "the layout is of [$block getName], not mlse_tile"
}

# UTILIZATION
# Logic cells over the row area. Taps and fill are physical only. The
# functional figure is that of the floorplan's line, without tie cells, and
# the spares' tie cells count with the spares.
set cell_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area == 0} {
    puts "UTILIZATION FAIL: the layout has no rows"
    exit 1
}

# The functional cells start as the floorplan holds them, before placement
# and its repair. The spare stage writes its own database after global
# placement, so the spares may be read from there (SPARES_DEF).
if {[info exists env(SPARES_DEF)]} {
    if {$spares > 0} {
        lappend faults "the floorplan already holds $spares spares"
    }
    if {![file readable $env(SPARES_DEF)]} {
        puts "UTILIZATION FAIL: $env(SPARES_DEF) is missing"
        exit 1
    }
    set stream [open $env(SPARES_DEF)]
    set section ""
    while {[gets $stream line] >= 0} {
        regexp {^\s*(COMPONENTS|END COMPONENTS)\M} $line -> section
        if {$section ne "COMPONENTS"} continue
        if {![regexp {^\s*-\s+(spare_\S+)\s+(\S+)} $line -> name master_name]} continue
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend faults "spare $name is of $master_name, which no LEF holds"
            continue
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        incr spares
    }
    close $stream
    if {$spares == 0} {
        lappend faults "$env(SPARES_DEF) holds no spare"
    }
}

set utilization [expr {$cell_area / $row_area}]
set with_spares [expr {($cell_area + $spare_area) / $row_area}]
puts [format "utilization: %.0f um2 of functional cells in %.0f um2 of rows, %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $utilization}]]
puts [format "with the spares: %d spares of %.1f um2, %.1f%%" $spares [expr {$spare_area / $dbu / $dbu}] \
    [expr {100 * $with_spares}]]
if {abs($utilization - $utilization_target) > $outline_band} {
    lappend faults [format "utilization %.1f%% of the functional cells is not within %.0f point of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $outline_band}] [expr {100 * $utilization_target}]]
}
if {abs($with_spares - $utilization_target) > $spares_band} {
    lappend faults [format "utilization %.1f%% with the spares is not within %.0f points of %.0f%%" \
        [expr {100 * $with_spares}] [expr {100 * $spares_band}] [expr {100 * $utilization_target}]]
}

# OUTLINE
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$height / $width}]
puts [format "outline: %.3f x %.3f um, 1:%.2f" $width $height $aspect]
if {abs($aspect / $aspect_target - 1.0) > $aspect_band} {
    lappend faults [format "outline 1:%.2f is not within %.0f%% of 1:%.0f" $aspect [expr {100 * $aspect_band}] $aspect_target]
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults] > 0} {
    puts "UTILIZATION FAIL: [llength $faults] faults"
    exit 1
}
puts "UTILIZATION PASS"
