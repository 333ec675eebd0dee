read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_lef $env(TILE_LEF)
read_def $env(DEF)

# PICTURE
# The strip's west half with its cells and the nets that the ECO routed
# again, highlighted on M1 to M4; the other wires are hidden, since at this
# scale they would cover the change. Two close-ups
# follow: the clear's decode beside the input register, and the flag.
set stream [open $env(NETS)]
set nets [split [string trim [read $stream]] \n]
close $stream

set drawing {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M1 M2 M3 M4} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach net $nets {
        select -type Net -name $net -highlight 0
    }
    gui::clear_selections
    set root [file rootname $env(PICTURE)]
    save_image -area {0 0 410 16} -width 4000 $env(PICTURE)
    save_image -area {0 0 60 16} -width 2400 ${root}_west.png
    save_image -area {360 0 420 16} -width 2400 ${root}_flag.png
}
gui::show $drawing false
