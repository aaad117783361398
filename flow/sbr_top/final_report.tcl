source flow/common/corners.tcl
source flow/common/clock_balance.tcl

read_db $results/final.odb
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set ::clock_tree_built 1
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

# the port register window and the ctl_clk offset, which the layout holds
# to clock_balance_limit at the slow corner
set offsets [port_register_offsets clk slow]
set window [expr {max([lindex $offsets 0 1], -[lindex $offsets end 1])}]
set gap [expr {abs([clock_gap])}]
puts [format "final: clk port registers within %.1f ps of the mean (%s), ctl_clk %.1f ps from clk, at slow" \
  $window [get_full_name [lindex $offsets [expr {[lindex $offsets 0 1] > -[lindex $offsets end 1] ? 0 : "end"}] 0]] $gap]
set mean [mean_clock_arrival clk slow]
set level 0.0
foreach block [partition_instances $partition_master] {
  set offset [block_offset $block clk slow $mean]
  puts [format "final: %s registers %.1f ps from the top's mean, at slow" [$block getName] $offset]
  set level [expr {max($level, abs($offset))}]
}
if {$window > $clock_balance_limit || $gap > $clock_balance_limit || $level > $clock_balance_limit} {
  error "final: clock balance over $clock_balance_limit ps"
}
