# one level at one corner: the clock trees of a routed database with the
# sign-off run's parasitics, written as plain records for
# scripts/clock_tree_report.py

set level $::env(TREE_LEVEL)
set corner $::env(TREE_CORNER)
set out $::env(TREE_OUT)

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
read_spef $::env(TREE_SPEF)

# Insertion counts from the clock pin with no driving cell, as in the views
# step and the integration notes, so set_driving_cell does nothing while the
# constraints are read. Sign-off's driver is put back for one more mean at
# the end.
set ::clock_tree_built 1
set ::sdc_drivers 0
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $out w]
puts $report "source $level $::env(TREE_ODB) $::env(TREE_SPEF) $::env(SIGNOFF_MODE) $corner"

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

# the database escapes brackets in names, the timer does not
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc sta_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# mean of the early and late arrival of one edge, empty where the mode
# holds the clock
proc arrival {pin edge} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  return [format %.2f [expr {($late + $early) / 2}]]
}

# outline, macros and partitions
set die [$block getDieArea]
puts $report "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "block [plain [$inst getName]] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}

# tree cells by the role that the flow gave them
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ctl_clk_balance* $name]} { return balance }
  if {[string match *_clock_delay* $name]} { return partition }
  if {[string match *_clock $name] || [string match *_clock_buffer $name]} { return macro }
  if {[string match ICG* $master]} { return gate }
  if {[string match *INV* $master]} { return inverter }
  if {[string match BUF* $master]} { return buffer }
  return other
}

# each clock from its port down to the register clock pins: stages are the
# cells with an output on the tree, everything else is a sink
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  set box [$port getBBox]
  puts $report "port $name [microns [$box xCenter]] [microns [$box yCenter]]"
  set depth($name) 0
  set parity($name) 0
  set front [list [list [$port getNet] 0 0 $name]]
  set nets 0
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net stage inverted driver
      incr nets
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
      puts $report "net $name [plain [$net getName]] $stage [microns $length]"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$iterm getAvgXY] found x y
        set output {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output $other
          }
        }
        set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        set gating [string match ICG* [$master getName]]
        if {$output ne {} && ($gating || ![$master isSequential]) && ![$master isBlock]} {
          set role [role $inst]
          set flip [expr {$inverted ^ ($role eq "inverter")}]
          set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
          puts $report "cell $name [plain [$inst getName]] [$master getName] $role [expr {$stage + 1}] [format %.4f $area] [microns $x] [microns $y] $driver"
          set parent($pin) $driver
          set cellpin([plain [$inst getName]]) $pin
          lappend next [list [$output getNet] [expr {$stage + 1}] $flip [plain [$inst getName]]]
        } else {
          set sink($pin) [list $name $stage $inverted $x $y $driver [$master isBlock]]
        }
      }
    }
    set front $next
  }
}

# registers as the arrival helper counts them: edge-triggered, rising
# clock, neither macros nor clock gates
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set full [get_full_name $pin]
    if {![info exists sink($full)]} {
      error "clock tree report: register pin $full is off the traced tree of $name"
    }
    lassign $sink($full) traced stage inverted x y driver block
    if {$block} continue
    set time [arrival $pin [expr {$inverted ? "fall" : "rise"}]]
    puts $report "register $name $full $stage [microns [expr {$x}]] [microns $y] $driver $time"
    incr count
  }
  set mean [mean_clock_arrival $name]
  puts $report "mean $name $count [format %.2f $mean]"
}

# macro and partition clock pins
foreach {full item} [array get sink] {
  lassign $item name stage inverted x y driver block
  if {!$block} continue
  set pin [sta_pin $full]
  set time [arrival $pin [expr {$inverted ? "fall" : "rise"}]]
  puts $report "macro $name $full $stage [microns $x] [microns $y] $driver $time"
}

# the path up from a register clock pin: arrival at every stage's input and
# output
proc stages {kind clock full} {
  global parent cellpin report
  set pins [list $full]
  set driver [lindex $::sink($full) 5]
  while {$driver ne $clock} {
    set input $cellpin($driver)
    set inst [lindex [split $input /] 0]
    set output [get_full_name [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst]] -filter "direction == output"]]
    set pins [linsert $pins 0 $input $output]
    set driver $parent($input)
  }
  foreach full $pins {
    set pin [sta_pin $full]
    set rise [arrival $pin rise]
    set fall [arrival $pin fall]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $report "stage $clock $kind $full $master $rise $fall"
  }
}
close $report
set report [open $out a]
set stage_input [open $out]
set typical {}
set latest {}
while {[gets $stage_input line] >= 0} {
  if {[lindex $line 0] ne "register" || [llength $line] != 8} continue
  lassign $line word name full stage x y driver time
  lappend times($name) [list $full $time]
}
close $stage_input
foreach name [array names times] {
  set sorted [lsort -real -index 1 $times($name)]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted { lindex $item 1 }]] / [llength $sorted]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $sorted { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] }]] 0 1]
  stages typical $name $nearest
  stages latest $name [lindex $sorted end 0]
}

# the mean again with sign-off's driver on each clock pin
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set_driving_cell -lib_cell $::env(TREE_DRIVER) -pin Y [get_ports $name]
  puts $report "driven $name $::env(TREE_DRIVER) [format %.2f [mean_clock_arrival $name]]"
}
close $report
puts "clock tree report: $level $corner written to $out"
