source flow/common/setup.tcl

read_db $results/place_global.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# buffers at the ports, then slew, load and fanout, then setup with ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage place
write_verilog $results/place.v
