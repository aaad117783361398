# views of a routed level for the level above and the chip, one corner a
# session: with several corners loaded, every timing view would get the slow
# corner's clock to output. The constraints are read without their driving
# cells, which the timing model would otherwise count into every arc.

source flow/common/setup.tcl

read_db $results/final.odb
set ::sdc_drivers 0
set ::clock_tree_built 1

# The top's constraints set their driving cells whatever ::sdc_drivers says,
# so set_driving_cell does nothing while they are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The parasitics are sign-off's: the final DEF extracted in a session of
# its own with the cuts' resistance. The router's extraction, which leaves
# the vias out, put the top's mean clock arrival 12 ps early at SS. The kit
# has one set of extraction rules, so every corner reads the same.
set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $views/${top}_$corner.spef
puts [exec openroad -no_init -exit flow/common/extract.tcl 2>@1]
read_spef $views/${top}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# insertion delay of each clock from its pin, with no driving cell: at the
# level's own flops (the clock gates are latches), midway between the early
# and late arrival, and at the clock pins of the macros and partitions
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  # a clock that the mode holds still has infinite arrivals
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  return [expr {($late + $early) / 2}]
}
set blocks {}
foreach inst [[design_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
foreach clock [get_clocks *] {
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && [get_full_name [get_cells -of_objects $pin]] ni $blocks} {
      lappend flops $arrival
    }
  }
  if {[llength $flops]} {
    puts [format "views: %s at %s: %d flops, mean %.1f ps, min %.1f ps, max %.1f ps" [get_name $clock] $corner \
      [llength $flops] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
  }
}
foreach block $blocks {
  foreach pin [get_pins -of_objects [get_cells $block] -filter "direction == input"] {
    set arrival [clock_arrival $pin]
    if {[get_property $pin is_clock] && $arrival ne ""} {
      puts [format "views: %s at %s: %.1f ps" [get_full_name $pin] $corner $arrival]
    }
  }
}

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc $views/$top.sdc
}
