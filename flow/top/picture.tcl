read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF)

# PICTURE
# Supply straps and the nets are hidden, so the tiles, channels and the
# strip's cells show. The drawing runs in a GUI session that closes itself.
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
gui::show $drawing false
