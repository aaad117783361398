# one reading of a level's hand-off views by the timing tool, for
# scripts/check_views.py; each step writes its figures to VIEW_REPORT

set step $::env(VIEW_STEP)
set level $::env(VIEW_LEVEL)
set report [open $::env(VIEW_REPORT) w]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

proc slack {kind} {
  set slack [sta::worst_slack_cmd $kind]
  if {abs($slack) > 1e20} {
    return unconstrained
  }
  format %.1f [expr {$slack * 1e12}]
}

switch $step {
  model {
    # the timing view alone, as the one cell of a wrapper, every input and
    # output against clk with nothing outside
    read_verilog $::env(VIEW_WRAPPER)
    link_design ${level}_wrapper
    puts $report "cells [llength [get_lib_cells */$level]]"
    # the bits of each bus, and the scalar pins, with their directions
    set pins [open $::env(VIEW_PINS) w]
    set buses {}
    foreach pin [get_lib_pins */$level/*] {
      if {[regexp {^(.*)\[[0-9]+\]$} [get_name $pin] -> bus]} {
        dict set buses $bus 1
      }
    }
    foreach pin [get_lib_pins */$level/*] {
      if {![dict exists $buses [get_name $pin]]} {
        puts $pins "[get_name $pin] [get_property $pin direction]"
      }
    }
    close $pins
    foreach {clock period} $::env(VIEW_CLOCKS) {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    # propagated, so that the view's own clock tree delays count
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    puts $report "setup_ps [slack max]"
    puts $report "hold_ps [slack min]"
    set paths [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      puts $report [format "output_setup_ps %.1f" [get_property [lindex $paths 0] slack]]
      puts $report "output_endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]"
    }
  }
  parasitics {
    # the netlist with each corner's parasitics; a driver whose net has no
    # load has nothing to annotate
    read_verilog $::env(VIEW_NETLIST)
    link_design $level
    read_spef $::env(VIEW_SPEF)
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set dangling 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found*" $name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      incr unannotated
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr dangling
      }
    }
    puts $report "nets [llength [get_nets *]]"
    puts $report "unannotated $unannotated"
    puts $report "dangling $dangling"
  }
  constraints {
    # one mode's constraints on the netlist; every warning between the two
    # marks is the constraints'
    read_verilog $::env(VIEW_NETLIST)
    link_design $level
    puts "check_views: constraints begin"
    read_sdc $::env(VIEW_SDC)
    puts "check_views: constraints end"
    puts $report "clocks [llength [all_clocks]]"
    puts $report "setup_ps [slack max]"
    puts $report "hold_ps [slack min]"
  }
}
close $report
