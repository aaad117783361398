source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/top_scan.tcl

read_db $results/pdn.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a first placement gives the flops the places that order the chains
global_placement -timing_driven -density $place_density

set segment_lengths [partition_segment_lengths $::env(PARTITION_NETLIST) $scan_segments]
set chain_lengths [top_scan_stitch $partitions $scan_segments $segment_lengths $sync_first_stages \
  $scan_lockup_latch clk ctl_clk $results/reports/scan_chains.tsv]
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
if {$longest > $scan_max_length || $longest - $shortest > $scan_balance * $longest} {
  error "scan: chains of $shortest to $longest flops"
}
set_dont_touch [get_cells scan_lockup_*]

# Scan enable reaches every scan flop, clock gate and partition through a
# tree of its own, rather than the chains of buffers that repair would
# string along it. Its buffers are kept, and repair may add repeaters on
# the long upper nets.
port_buffer_tree scan_en $scan_enable_leaf_size $scan_enable_branching \
  $scan_enable_leaf_buffer $scan_enable_upper_buffer scan_enable_buffer
set_dont_touch [get_cells scan_enable_buffer_*]

global_placement -incremental -timing_driven -density $place_density
release_lockups

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage place_global
write_verilog $results/place_global.v
