source flow/common/corners.tcl
source flow/common/clock_balance.tcl

read_db $results/final.odb
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set ::clock_tree_built 1
read_constraints

# A bad layout for the electrical check: a transition limit that the
# routed top cannot meet, in this session only.
if {[info exists ::env(ELECTRICAL_BAD_SLEW)]} {
  set_max_transition $::env(ELECTRICAL_BAD_SLEW) [current_design]
}

# A bad layout for the balance check itself: delay cells ahead of one
# partition's clock pin, in this session only.
if {[info exists ::env(BALANCE_BAD_PARTITION)]} {
  set pin [block_clock_pin [[design_block] findInst $::env(BALANCE_BAD_PARTITION)]]
  foreach round {1 2 3} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name balance_bad -net_name balance_bad
  }
}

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

# the library's and the constraints' transition and load limits, at both
# corners, which sign-off's electrical check holds too
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "final: $slew_violations pins over their transition limit, $capacitance_violations over their load limit"

# the port register window, the ctl_clk offset and the partitions' offsets,
# which the layout holds to clock_balance_limit at the slow and the fast corner
set over {}
foreach scene {slow fast} {
  set offsets [port_register_offsets clk $scene]
  set window [expr {max([lindex $offsets 0 1], -[lindex $offsets end 1])}]
  set gap [clock_gap $scene]
  puts [format "final: clk port registers within %.1f ps of the mean (%s), ctl_clk %.1f ps ahead of clk, at %s" \
    $window [get_full_name [lindex $offsets [expr {[lindex $offsets 0 1] > -[lindex $offsets end 1] ? 0 : "end"}] 0]] $gap $scene]
  if {$window > $clock_balance_limit} {
    lappend over "port registers at $scene"
  }
  if {abs($gap) > $clock_balance_limit} {
    lappend over "ctl_clk at $scene"
  }
  set mean [mean_clock_arrival clk $scene]
  foreach block [partition_instances $partition_master] {
    set offset [block_offset $block clk $scene $mean]
    puts [format "final: %s registers %.1f ps from the top's mean, at %s" [$block getName] $offset $scene]
    if {abs($offset) > $clock_balance_limit} {
      lappend over "[$block getName] at $scene"
    }
  }
}
puts [format "final: worst clock-pin transition %.1f ps at slow" [clock_slew [all_registers -clock_pins]]]
if {$slew_violations || $capacitance_violations} {
  error "final: electrical limits broken: $slew_violations transitions, $capacitance_violations loads"
}
if {[llength $over]} {
  error "final: clock balance over $clock_balance_limit ps: [join $over {, }]"
}
