source flow/common/setup.tcl
source $::env(LAYOUT_HOOKS)

read_db $results/place_global.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the top's cells fill a few percent of its core, so repair may spend area on time
timing_repair_settings

# buffers at the ports, then slew, load and fanout, then setup with ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The feed bus and the credit returns cross the die, and their wires on the
# routing layers are slower than the placement estimate, so setup is repaired
# once more on a global route.
global_route
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage place
write_verilog $results/place.v
