source flow/common/corners.tcl

read_db $results/global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# The evening of the trees on global routes delays the top's early branches
# and with them its mean arrival, while the partitions' clock pins keep
# their place in the tree: flat timing of T8 put the partitions' registers
# 26 to 40 ps ahead of the top's at SS. Each partition's clock pin gets one
# buffer more, beside the pin.
foreach partition $partitions {
  set pin [[[design_block] findInst $partition] findITerm clk]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $partition/clk] \
    -location [list [microns $x] [microns $y]] -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay
}
detailed_placement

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
