# DESIGN
# Every corner is loaded, so that the register taken as the reference of the
# port budgets is the one nearest the mean clock arrival at each of them.
define_corners ss tt ff
foreach corner {ss tt ff} {
    set name [string toupper $corner]
    foreach lib [concat $::env(LIBS_$name) $::env(TILE_LIB_$name)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)

# CONSTRAINTS
# The project's constraints find that register through a script of the
# sign-off installation, which the chip team does not have. They are written
# out again here with the register named, so that the handed-off file stands
# alone.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(HANDOFF_SDC)
