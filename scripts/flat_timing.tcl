# one mode at one corner, both levels linked flat: the top's netlist with
# every partition instance expanded from the partition's netlist, each with
# its own parasitics

set start [clock seconds]
proc progress {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::start}] s"
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set parasitics $::env(FLAT_PARASITICS)

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
progress "linked"

set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend instances [get_full_name $cell]
  }
}
if {![llength $instances]} {
  error "flat timing: no instance of $partition in $top"
}

# parasitics: the top's, then each partition instance's under its path
set annotated {}
if {$parasitics eq "required"} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend annotated top
  }
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    lappend annotated $instance
  }
  progress "parasitics read"
  # the tree is built, so clocks propagate and port budgets count from the
  # registers' mean arrival
  set ::clock_tree_built 1
}

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where each partition is a macro and
# its registers are no sinks. Linked flat, the partitions' registers would
# join that mean, so the arrival procedure that the SDC sources is given a
# filter that leaves out every register inside a partition instance.
proc top_registers_only {command code result operation} {
  if {![string match "*/sdc.tcl" [lindex $command end]]} return
  catch {rename ::clock_arrival::flat_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::flat_latencies $skip] {
      dict for {pin corners} $pins {
        if {[lsearch -exact $::instances [lindex [split [sta::get_full_name $pin] /] 0]] < 0} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  puts "flat timing: port budgets count from the top's own registers"
}
trace add execution source leave top_registers_only

# constraints of the mode; scan_en is timed in the capture mode's
# constraints with its case analysis taken off
set timing_scan_enable [expr {$mode eq "scan_enable"}]
set ::SIGNOFF_MODE [expr {$timing_scan_enable ? "scan_capture" : $mode}]
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
if {$parasitics eq "required"} {
  set_propagated_clock [all_clocks]
}

progress "constraints read"

# Both scan modes hold scan_en, so neither times its tree. Here it changes
# at the protocol's time after an edge of clk, counted from the same mean
# arrival as the tester's other inputs, and each scan enable pin must take
# the change after that edge's latest clock plus hold and before the next
# edge's earliest clock less setup: the setup and hold checks of the pin.
if {$timing_scan_enable} {
  set change $::env(FLAT_SCAN_ENABLE_CHANGE)
  unset_case_analysis [get_ports scan_en]
  set tester [at_mean_arrival clk]
  set_input_delay {*}$tester -max $change [get_ports scan_en]
  set_input_delay {*}$tester -min $change [get_ports scan_en]

  set enables [get_pins -hierarchical */SE]
  set reached 0
  set unreached {}
  set setup {}
  set hold {}
  foreach pin $enables {
    set margins [list [get_property $pin slack_max] [get_property $pin slack_min]]
    if {[catch {expr {abs([lindex $margins 0]) < 1e9 && abs([lindex $margins 1]) < 1e9}} timed] || !$timed} {
      lappend unreached [get_full_name $pin]
      continue
    }
    incr reached
    if {![llength $setup] || [lindex $margins 0] < [lindex $setup 0]} {
      set setup [list [lindex $margins 0] [get_full_name $pin]]
    }
    if {![llength $hold] || [lindex $margins 1] < [lindex $hold 0]} {
      set hold [list [lindex $margins 1] [get_full_name $pin]]
    }
  }
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 3 -fields {slew cap fanout} \
    > $out/scan_enable_paths_${corner}.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 3 >> $out/scan_enable_paths_${corner}.rpt

  # every enable must take its timing from scan_en alone: with the port cut
  # off, no pin may keep a timed path from anywhere else
  set_false_path -from [get_ports scan_en]
  set others {}
  foreach pin $enables {
    set margins [list [get_property $pin slack_max] [get_property $pin slack_min]]
    if {![catch {expr {abs([lindex $margins 0]) < 1e9 || abs([lindex $margins 1]) < 1e9}} timed] && $timed} {
      lappend others [get_full_name $pin]
    }
  }

  set flops 0
  set gates 0
  foreach pin $enables {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell]} {
      incr flops
    } elseif {[string match ICG* $cell]} {
      incr gates
    }
  }

  set report [open $out/scan_enable_${corner}.rpt w]
  puts $report "mode scan_enable corner $corner"
  puts $report "parasitics [expr {[llength $annotated] ? [join $annotated { }] : "none"}]"
  puts $report "change_ps $change"
  puts $report "enable_pins [llength $enables]"
  puts $report "scan_flop_pins $flops"
  puts $report "clock_gate_pins $gates"
  puts $report "reached_pins $reached"
  foreach pin [lrange $unreached 0 19] {
    puts $report "unreached $pin"
  }
  puts $report "other_sources [llength $others]"
  foreach pin [lrange $others 0 19] {
    puts $report "other $pin"
  }
  if {[llength $setup]} {
    puts $report [format "setup_ps %.1f %s" {*}$setup]
    puts $report [format "hold_ps %.1f %s" {*}$hold]
  }
  close $report
  progress "scan enables timed"

  puts "flat timing: scan_enable $corner reached $reached of [llength $enables] setup $setup hold $hold"
  exit
}

# results
set report [open $out/timing_${mode}_${corner}.rpt w]

# slacks in ps, the unit of the libraries and the constraints
proc worst_slack {kind} {
  set slack [sta::worst_slack_cmd $kind]
  if {$slack > 1e20 || $slack < -1e20} {
    return unconstrained
  }
  format %.1f [expr {$slack * 1e12}]
}

proc boundary_slack {kind pins} {
  set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# setup at every endpoint but the scan lockup latches, whose D paths borrow
# from the half cycle and then read as zero slack
proc setup_without_lockups {} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![string match scan_lockup_* $endpoint]} {
      return [format %.1f [get_property $path slack]]
    }
  }
  return none
}

set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }]]
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
set setup [worst_slack max]
set setup_other [setup_without_lockups]
set lockup_hold_in [expr {[llength $lockup_inputs] ? [boundary_slack min $lockup_inputs] : "none"}]
set lockup_hold_out [expr {[llength $lockup_outputs] ? [boundary_slack min $lockup_outputs] : "none"}]
set hold [worst_slack min]
set boundary_setup [boundary_slack max $boundary]
set boundary_hold [boundary_slack min $boundary]
with_output_to_variable tns_text { report_tns -digits 1 }
if {![regexp {tns\s+\S*\s*(-?[0-9.]+)} $tns_text -> tns]} {
  set tns unread
}

puts $report "mode $mode corner $corner"
puts $report "parasitics [expr {[llength $annotated] ? [join $annotated { }] : "none"}]"
puts $report "setup_ps $setup"
puts $report "hold_ps $hold"
puts $report "setup_tns_ps $tns"
puts $report "boundary_setup_ps $boundary_setup"
puts $report "boundary_hold_ps $boundary_hold"
puts $report "setup_without_lockups_ps $setup_other"
puts $report "lockup_hold_in_ps $lockup_hold_in"
puts $report "lockup_hold_out_ps $lockup_hold_out"
close $report
progress "slacks found"

report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $out/paths_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $out/paths_${mode}_${corner}.rpt
report_checks -path_delay min_max -through $boundary -group_path_count 3 -digits 3 > $out/boundary_${mode}_${corner}.rpt
if {[llength $lockup_outputs]} {
  report_checks -path_delay min -through $lockup_inputs -digits 3 > $out/lockups_${mode}_${corner}.rpt
  report_checks -path_delay min -through $lockup_outputs -digits 3 >> $out/lockups_${mode}_${corner}.rpt
}

# mean, earliest and latest clock arrival at each level's edge-triggered
# registers, macros left out
if {$parasitics eq "required"} {
  set arrivals [open $out/clock_arrival_${mode}_${corner}.rpt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set levels {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      if {[get_property [$pin instance] is_macro]} continue
      set path [get_full_name $pin]
      set level $top
      foreach instance $instances {
        if {[string first "$instance/" $path] == 0} {
          set level $instance
        }
      }
      # a pin that case analysis holds has no arrival
      set arrival [get_property $pin arrival_max_rise]
      if {[catch {expr {abs($arrival) < 1e9}} finite] || !$finite} continue
      dict lappend levels $level $arrival
    }
    dict for {level times} $levels {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $arrivals [format "clock %s level %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $name $level \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  close $arrivals
}
puts "flat timing: $mode $corner setup $setup hold $hold tns $tns boundary setup $boundary_setup hold $boundary_hold"
