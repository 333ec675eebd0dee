lassign $argv out width height
if {$width eq ""} {
    set width 51.840
    set height 155.520
}

# PIN ORDER
set rows {}
set source [open flow/pin_order.csv r]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match block,* $line]} {
        continue
    }
    lassign [split $line ,] block edge slot layer offset pin
    if {$block eq "mlse_tile"} {
        lappend rows [list $edge $slot $layer $offset $pin]
    }
}
close $source

# SOUTH PINS
# Spaced on every twentieth M3 track, with clk on the track nearest the middle.
set south [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows south]]
set clk_slot [lindex [lsearch -inline -index 4 $south clk] 1]
set south_pitch 0.720
set middle_track [expr {round(($width / 2.0 - 0.009) / 0.036)}]

proc rect {x1 y1 x2 y2} {
    format "RECT %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2
}

proc direction {pin} {
    if {[regexp {^(sample_out|llr_out|scan_out|overrun)} $pin]} {
        return OUTPUT
    }
    return INPUT
}

set lef [open $out w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mlse_tile"
puts $lef "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mlse_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

# SIGNAL PINS
set depth 0.300
foreach row $rows {
    lassign $row edge slot layer offset pin
    switch $edge {
        west {
            set shape [rect 0 [expr {$offset - 0.012}] $depth [expr {$offset + 0.012}]]
        }
        east {
            set shape [rect [expr {$width - $depth}] [expr {$offset - 0.012}] $width [expr {$offset + 0.012}]]
        }
        south {
            set x [expr {0.009 + 0.036 * $middle_track + ($slot - $clk_slot) * $south_pitch}]
            set shape [rect [expr {$x - 0.009}] 0 [expr {$x + 0.009}] $depth]
        }
    }
    puts $lef "  PIN $pin\n    DIRECTION [direction $pin] ;\n    USE SIGNAL ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        $shape\n    END\n  END $pin"
}

# SUPPLY STRAPS
# M5 straps as the tile grid makes them, a VDD and VSS pair every 4.32 um.
foreach {net use start} {VDD POWER 1.500 VSS GROUND 3.660} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    for {set x $start} {$x + 0.060 < $width - 1.0} {set x [expr {$x + 4.320}]} {
        puts $lef "        [rect [expr {$x - 0.060}] 1.000 [expr {$x + 0.060}] [expr {$height - 1.000}]]"
    }
    puts $lef "    END\n  END $net"
}

# OBSTRUCTIONS
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
    puts $lef "    LAYER $layer ;\n      [rect $depth $depth [expr {$width - $depth}] [expr {$height - $depth}]]"
}
puts $lef "  END\nEND mlse_tile\n\nEND LIBRARY"
close $lef
