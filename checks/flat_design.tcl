# INPUTS
foreach name {LIBS TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF SDC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "$check FAIL: $name is not given"
        exit 1
    }
}
foreach file [concat $env(LIBS) $env(TILE_NETLIST) $env(TOP_NETLIST) $env(TILE_SPEF) $env(TOP_SPEF) $env(SDC)] {
    if {![file readable $file]} {
        puts "$check FAIL: $file is missing"
        exit 1
    }
}
set propagated [expr {![info exists env(CLOCKS)] || $env(CLOCKS) ne "ideal"}]

# DESIGN
# Both levels' netlists linked flat, one corner's libraries.
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design mlse_top

# TILES IN ROW ORDER
set tiles {}
foreach cell [get_cells -filter "ref_name == mlse_tile" *] {
    if {![regexp {gen_tile\[(\d+)\]} [get_full_name $cell] -> index]} {
        puts "$check FAIL: tile [get_full_name $cell] has no row index"
        exit 1
    }
    lappend tiles [list $index $cell]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] < 12 || [llength $tiles] > 16} {
    puts "$check FAIL: [llength $tiles] tiles linked, and 12 to 16 are allowed"
    exit 1
}

# PARASITICS
# Every tile copy takes the tile's own parasitics under its instance name.
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $env(TILE_SPEF)
}
read_spef $env(TOP_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival at every register of the
# macro, the tiles' included, once the tree is built. A check that compares
# the flat macro with a view counts them from the clock port instead, as the
# view's own arcs do.
if {[info exists ports_at_clock_port] && $ports_at_clock_port} {
    set ::clock_tree_built 0
} else {
    set ::clock_tree_built $propagated
}
read_sdc $env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
puts "flat design: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] instances, clocks [expr {$propagated ? "propagated" : "ideal"}]"
