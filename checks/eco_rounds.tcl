# ROUTES
# The detailed router is wrapped, so that the ECO script runs as it stands
# and still leaves the layout of each of its routes behind.
set route_count 0
rename detailed_route eco_detailed_route
proc detailed_route {args} {
    eco_detailed_route {*}$args
    incr ::route_count
    write_def route_$::route_count.def
    puts "ECO ROUNDS: route $::route_count written"
}

source $env(ECO_SCRIPT)
