source flow/common/corners.tcl
source flow/common/clock_leaves.tcl
source flow/common/clock_balance.tcl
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

# A clock net of the tree, routed over 150 um, whose transition at a load
# passes the bound at SS gets a buffer of its driver's size halfway to that
# load, ahead of the repairs, which then see the branch as it will be. In
# T32 the root of a gated branch stood in the east region between its
# loads in the north and south strips, on a 392 um net with 351 ps at the
# far load after routing, and an ECO buffer there left the hold buffers
# placed against the slow branch 73 ps over the period.
set clock_split_slew 150
foreach net [[design_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    if {[microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]] < 75} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[pin_slew $pin slow] <= $clock_split_slew} continue
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin \
      -location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]] \
      -buffer_name clock_split -net_name clock_split
    puts "global route: buffer halfway from [$driver getName] to [get_full_name $pin]"
  }
}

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
