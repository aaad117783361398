source flow/common/corners.tcl

read_db $results/global_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# decap and filler cells fill the rows before routing, so that the router
# sees the decaps' own M1; each threshold needs fill of its own implant
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $results/reports/route_antennas.rpt

save_stage route
