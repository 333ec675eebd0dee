# ABSTRACT
# The macro's pins as routed (M4 on the west and east edges, M3 on the south
# edge, the M9 supply straps) and one obstruction over the outline on every
# layer that holds shapes, so the level above routes to the pins and never
# over the macro.
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(DESIGN).lef
