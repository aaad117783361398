source flow/common/corners.tcl

read_db $results/global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Fill goes in ahead of the router, so that it routes around the decaps'
# own metal.
filler_placement $fill_cells
global_connect
check_placement

global_route -verbose -congestion_report_file $results/reports/route_congestion.rpt
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set channel [open $results/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations left by the router"
puts "antennas: [check_antennas -report_file $results/reports/route_antennas.rpt] nets over the rules"

save_stage route
