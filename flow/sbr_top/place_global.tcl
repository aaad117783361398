source flow/common/setup.tcl

read_db $results/pdn.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage place_global
write_verilog $results/place_global.v
