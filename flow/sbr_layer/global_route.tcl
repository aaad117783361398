source flow/common/corners.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set congestion $results/reports/global_route_congestion.rpt
file delete -force $congestion
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold on the routes' parasitics, then the touched nets again
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# the router lists every gcell edge that ends over its capacity; detailed
# routing starts only from a route with none
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global route: overflow remains, listed in $congestion"
}

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

puts [format "summary global_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slow and fast corners" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage global_route
