# ROUTED REPAIR
# The layout tool repairs on extracted wires and reroutes the changed nets in
# one command, taking back a round that ends worse.
proc repair_on_routes {rounds setup_margin hold_margin layers} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1]]
}

# LAST ROUTER MARKERS
proc finish_open_routes {} {
    return [finish_route]
}
