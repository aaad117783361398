source flow/common/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "check failed: $message"
  incr failures
}

# every pattern of every query in the constraints must find something
set ::unmatched {}
proc check_query {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $patterns]} {
    set patterns [list {}]
  }
  foreach pattern $patterns {
    set query [concat $options [expr {$pattern eq "" ? {} : [list $pattern]}]]
    if {![llength [::matched_$command {*}$query]]} {
      lappend ::unmatched [concat $command $query]
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::matched_$command
  proc $command {args} [format {
    check_query %1$s $args
    return [::matched_%1$s {*}$args]
  } $command]
}

read_db $results/$::env(CHECK_STAGE).odb
read_constraints
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# every endpoint timed, every port delayed, every register clocked
set mode $::env(SIGNOFF_MODE)
set report $results/reports/ci_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string match Warning* $line]} {
    fail "$mode: [string range $line 9 end] (listed in $report)"
  }
}
close $channel

# macros inside the core, on the grid, apart from each other and upright
set block [design_block]
set core [$block getCoreArea]
set grid [dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name stands in [$inst getOrient], not upright"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "no macros found"
}

# every supply pin on a supply net, every supply net whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_supplies < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [$iterm getSigType]] net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
# cells are not on their rows before detailed placement, so only the grid itself is judged then
set grid_options {}
if {$::env(CHECK_STAGE) in {floorplan pdn place_global}} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "check $mode: $failures failures"
  exit 1
}
puts "check $mode: constraints, macros and supplies pass"
