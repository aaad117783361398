# the hold buffers of one level and the worst hold path through each, in one
# mode at one corner: on the final database with sign-off's parasitics, or
# in the flow's own session on the global routes when no SPEF is given

set hold_mode $::env(HOLD_MODE)
set hold_corner $::env(HOLD_CORNER)
set spef $::env(HOLD_SPEF)
set out $::env(HOLD_OUT)
file mkdir [file dirname $out]

# design and constraints
if {$spef ne ""} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HOLD_DB)
  read_spef $spef
  set ::SIGNOFF_MODE $hold_mode
  set ::clock_tree_built 1
  foreach sdc $::env(HOLD_SDC) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
  # the port budgets asked for arrivals, which keep the loads of the first
  # reading, so the parasitics are read again as sign-off does
  read_spef $spef
  set scenes [list {}]
} else {
  source flow/common/corners.tcl
  read_db $::env(HOLD_DB)
  set ::clock_tree_built 1
  read_constraints
  set layers [list -signal $min_routing_layer-$max_routing_layer]
  if {[info exists min_clock_routing_layer]} {
    lappend layers -clock $min_clock_routing_layer-$max_routing_layer
  }
  set_routing_layers {*}$layers
  global_route
  estimate_parasitics -global_routing
  # the top's step counts its port budgets from the arrivals on the routes
  if {$::env(LEVEL) eq "sbr_top"} {
    read_constraints
  }
  set scenes {slow fast}
}

# hold buffers, each with the hold buffers that it drives
set buffers [open $out.buffers w]
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set driven {}
  set leaf 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      set leaf 1
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set loaded [[$load getInst] getName]
      if {[string match hold* $loaded]} {
        lappend driven $loaded
      } else {
        set leaf 1
      }
    }
    set output [$term getName]
  }
  puts $buffers [join [list $name [[$inst getMaster] getName] $leaf {*}$driven] \t]
  if {$leaf} {
    lappend leaves [string map {: /} $output]
  }
}
close $buffers
if {![llength $leaves]} {
  error "hold breakdown: no hold buffer in $::env(HOLD_DB)"
}
puts "hold breakdown: [llength $leaves] buffers drive more than hold buffers"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# launch and capture clock arrival and the hold buffers' own delay, read
# from the report of one path: the clock arrival is the last time before the
# data path starts or before the first adjustment of the required time
proc read_report {text startpoint} {
  set launch -
  set capture -
  set buffers 0.0
  set previous ""
  set section launch
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(.*)$} $line -> delay time what]} {
      if {[string match *data\ arrival\ time* $line]} {
        set section capture
        set previous ""
      }
      continue
    }
    set pin [lindex $what 0]
    if {$section eq "launch" && $launch eq "-" && ($pin eq $startpoint || [string match "input external delay*" $what])} {
      set launch $previous
    }
    if {$section eq "capture" && $capture eq "-" &&
        [regexp {^(clock uncertainty|clock reconvergence pessimism|library hold time|output external delay|data required time)} $what]} {
      set capture $previous
    }
    if {$section eq "launch" && [string match hold*/Y $pin]} {
      set buffers [expr {$buffers + $delay}]
    }
    set previous $time
  }
  list $launch $capture [format %.3f $buffers]
}

set rows [open $out.paths w]
proc worst_paths {derate} {
  global leaves scenes rows hold_mode hold_corner
  foreach scene $scenes {
    set at [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set label [expr {$scene eq "" ? $hold_corner : $scene}]
    foreach pin $leaves {
      set through [get_pins $pin]
      set end [lindex [find_timing_paths -through $through -path_delay min {*}$at] 0]
      if {$end eq ""} {
        puts $rows [join [list $hold_mode $label $derate [lindex [split $pin /] 0] untimed] \t]
        continue
      }
      with_output_to_variable text {
        report_checks -through $through -path_delay min -format full_clock_expanded -fields input_pins -digits 3 {*}$at
      }
      set startpoint [get_full_name [get_property $end startpoint]]
      lassign [read_report $text $startpoint] launch capture buffer_delay
      set start_clock [expr {[set clock [get_property $end startpoint_clock]] eq "" ? "-" : [get_name $clock]}]
      set end_clock [expr {[set clock [get_property $end endpoint_clock]] eq "" ? "-" : [get_name $clock]}]
      puts $rows [join [list $hold_mode $label $derate [lindex [split $pin /] 0] timed \
        $startpoint [get_full_name [get_property $end endpoint]] \
        $start_clock $end_clock [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end required]] \
        [ps [$end target_clk_arrival]] [ps [$end crpr]] [ps [$end margin]] \
        $launch $capture $buffer_delay] \t]
    }
  }
}

# worst hold path through each last buffer of a chain or tree
worst_paths constrained

# every hold end point
set ends [open $out.ends w]
foreach scene $scenes {
  set at [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set label [expr {$scene eq "" ? $hold_corner : $scene}]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$at] {
    puts $ends [join [list $hold_mode $label [get_full_name [get_property $end endpoint]] [ps [$end slack]]] \t]
  }
}
close $ends

# the same paths with every derate at 1.0, the table macros' own included
if {$spef ne ""} {
  foreach side {early late} {
    foreach kind {cell_delay net_delay} {
      set_timing_derate -$side -$kind 1.0
    }
    set tables [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
    if {[llength $tables]} {
      set_timing_derate -$side -cell_delay 1.0 $tables
    }
  }
  worst_paths unit
}
close $rows
puts "hold breakdown: $hold_mode $hold_corner written to $out.paths"
