read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF)

# PICTURE
# The drawing runs in a GUI session that closes itself. The routed picture
# shows the top's signal wires and hides supply and M5, where the tiles' own
# straps would cover them. The placed one hides nets and straps, so that the
# tiles, channels and the strip's cells show.
if {[info exists env(ROUTED)]} {
    set drawing {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Layers/*" visible false
        foreach layer {M2 M3 M4 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::fit
        save_image -width 2400 $env(PICTURE)
    }
} else {
    set drawing {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Layers/M4" visible true
        gui::set_display_controls "Layers/M3" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible true
        gui::fit
        save_image -width 2400 $env(PICTURE)

        # The west end of the strip, where the input stage meets the first tile.
        gui::set_display_controls "Layers/M1" visible true
        gui::set_display_controls "Misc/Instances/Names" visible false
        save_image -area {0 0 120 40} -width 2400 [file rootname $env(PICTURE)]_west.png
    }
}
gui::show $drawing false
