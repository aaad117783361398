# the mean clock arrival from the pin at a level's own flops, with no
# driving cell, on the views' parasitics and on sign-off's extraction of the
# same layout at one corner; the two must agree within PARASITICS_LIMIT ps

source flow/common/setup.tcl

read_db $results/final.odb
set ::sdc_drivers 0
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set blocks {}
foreach inst [[design_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}

proc mean_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::blocks} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} continue
    lappend times [expr {($late + $early) / 2}]
  }
  if {![llength $times]} {
    error "views parasitics: no flop of $clock is clocked"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A bad input for the check itself: the router's own extraction, without
# the cuts' resistance, in place of the views' parasitics.
set views $::env(VIEW_SPEF)
if {[info exists ::env(PARASITICS_ROUTER)] && $::env(PARASITICS_ROUTER)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set views $::env(PARASITICS_ROUTER_SPEF)
  write_spef $views
}

set corner $::env(VIEW_CORNER)
set limit $::env(PARASITICS_LIMIT)
set failed 0
foreach clock $::env(PARASITICS_CLOCKS) {
  set means {}
  foreach spef [list $views $::env(SIGNOFF_SPEF)] {
    read_spef $spef
    lappend means [mean_arrival $clock]
  }
  lassign $means view signoff
  set verdict [expr {abs($view - $signoff) <= $limit ? "PASS" : "FAIL"}]
  puts [format "views parasitics: %s %s at %s: views %.1f ps, sign-off %.1f ps, %+.1f ps (limit %.1f): %s" \
    $::env(LEVEL) $clock $corner $view $signoff [expr {$view - $signoff}] $limit $verdict]
  if {$verdict ne "PASS"} {
    set failed 1
  }
}
if {$failed} {
  error "views parasitics: FAIL"
}
