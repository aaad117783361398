source flow/common/setup.tcl

read_db $results/$::env(REPORT_STAGE).odb
read_constraints
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $results/reports/$::env(REPORT_STAGE)_$mode.rpt
set banks [get_cells -filter "ref_name == [lindex $::env(REPORT_MACROS) 0]" *]

# worst endpoints, then register to register, then the bank reads
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from $banks -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set summary [format "summary %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $::env(REPORT_STAGE) $mode $setup $tns $hold]

# routing demand of the placement, once
if {$mode eq "func"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  global_route -verbose -congestion_report_file $results/reports/$::env(REPORT_STAGE)_congestion.rpt
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  append summary [format ", setup WNS %.1f ps after global routing" [sta::worst_slack -max]]
}

puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
