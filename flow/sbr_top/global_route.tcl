source flow/common/corners.tcl
source $::env(LAYOUT_HOOKS)

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

global_route -verbose -congestion_report_file $results/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
even_clock_trees $clock_max_skew

# the port budgets count from the mean arrival on these parasitics
read_constraints
foreach corner {slow fast} {
  puts [format "global route %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# repair on the global routes, which are rerouted where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $results/reports/global_route_congestion.rpt
check_placement

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage global_route
