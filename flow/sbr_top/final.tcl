source flow/common/corners.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints

global_connect
check_placement

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
read_constraints
report_clock_skew -digits 1
foreach clock {clk ctl_clk tck} {
  foreach corner {slow fast} {
    puts [format "final: %s mean arrival %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
foreach corner {slow fast} {
  puts [format "final %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
