source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

read_db $results/pdn.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a first placement gives the flops the places that order the chains
global_placement -timing_driven -density $place_density
scan_stitch $scan_chains $sync_first_stages $scan_out_buffer

# pins again, now that the scan ports have their chains
place_pins_north_south $north_pins $south_pins $pin_layer_horizontal $pin_layer_vertical

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage place_global
write_verilog $results/place_global.v
