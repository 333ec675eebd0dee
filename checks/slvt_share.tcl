set limit 0.25

# Cells of a DEF by master, without the tile macro and without tap, fill and
# decap cells, which carry no logic and would only dilute the share. Spares
# (spare_*) are LVT and carry no function, so they are not counted either.
proc count_cells {def} {
    if {![file readable $def]} {
        puts "SLVT FAIL: $def is missing"
        exit 1
    }
    set stream [open $def]
    set inside 0
    set cells 0
    set slvt 0
    set tiles 0
    set declared -1
    set listed 0
    set spares 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^\s*END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            incr listed
            if {[string match spare_* $name]} {
                incr spares
            } elseif {$master eq "mlse_tile"} {
                incr tiles
            } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                incr cells
                if {[string match *_SL $master]} {
                    incr slvt
                }
            }
        }
    }
    close $stream
    if {$listed != $declared} {
        puts "SLVT FAIL: $def declares $declared components and lists $listed"
        exit 1
    }
    if {$cells == 0} {
        puts "SLVT FAIL: $def has no cells"
        exit 1
    }
    return [list $cells $slvt $tiles $spares]
}

lassign $argv tile_def top_def
lassign [count_cells $tile_def] tile_cells tile_slvt tile_tiles tile_spares
lassign [count_cells $top_def] top_cells top_slvt tiles top_spares
if {$tiles < 12 || $tiles > 16} {
    puts "SLVT FAIL: $top_def holds $tiles tiles, and 12 to 16 are allowed"
    exit 1
}
set macro_cells [expr {$tiles * $tile_cells + $top_cells}]
set macro_slvt [expr {$tiles * $tile_slvt + $top_slvt}]

set faults 0
puts [format "%-10s %10s %10s %8s" level cells SLVT share]
foreach {level cells slvt} [list tile $tile_cells $tile_slvt top $top_cells $top_slvt \
        "macro" $macro_cells $macro_slvt] {
    set share [expr {double($slvt) / $cells}]
    puts [format "%-10s %10d %10d %7.1f%%" $level $cells $slvt [expr {100 * $share}]]
    if {$share > $limit} {
        incr faults
    }
}
puts "macro: $tiles tiles"
puts "spares not counted: $tile_spares a tile, $top_spares in the top"
if {$faults > 0} {
    puts [format "SLVT FAIL: %d levels over %.0f%%" $faults [expr {100 * $limit}]]
    exit 1
}
puts "SLVT PASS"
