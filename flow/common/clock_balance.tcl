# clock arrival at a register's clock pin, midway between early and late,
# as the port budgets count it
proc register_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# clock pins of the registers that ports reach or that reach ports, as in
# the functional mode, where the inputs in balance_held_ports are held
proc port_register_pins {clock} {
  set pins {}
  set clocks [get_clocks $clock]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::balance_held_ports} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend pins $pin
  }
  set found {}
  foreach pin [lsort -unique $pins] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(S?DF|ASYNC_DF)} [get_property $cell ref_name]]} continue
    lappend found $pin
  }
  return $found
}

# {pin offset} of each port register of a clock from the clock's mean
# arrival, latest first
proc port_register_offsets {clock scene} {
  set mean [mean_clock_arrival $clock $scene]
  set offsets {}
  foreach pin [port_register_pins $clock] {
    set arrival [register_arrival $pin $clock $scene]
    if {$arrival eq {}} continue
    lappend offsets [list $pin [expr {$arrival - $mean}]]
  }
  return [lsort -real -decreasing -index 1 $offsets]
}

# the buffer that a port's net drives first, if its name matches
proc first_buffer {port pattern} {
  set net [[[design_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return {}
}

# a buffer taken out, its loads moved onto its input net
proc take_out_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_gap {{scene slow}} {
  expr {[mean_clock_arrival clk $scene] - [mean_clock_arrival ctl_clk $scene]}
}

# the largest magnitude in a list
proc worst_magnitude {values} {
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value))}]
  }
  return $worst
}

proc clock_gaps {} {
  list [clock_gap slow] [clock_gap fast]
}

# the greatest transition at the slow corner, rising or falling, over pins
proc clock_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# the input pins on the net that an instance drives
proc driven_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return $pins
}

# ctl_clk's mean arrival against that of clk at both corners. The clk tree
# scales less from FF to SS than a buffer does, so a delay that balances SS
# leaves ctl_clk early at FF: the balance takes the smaller of the two
# offsets' larger magnitude. A buffer at the ctl_clk root is added while
# one more step, as the last one measured, would lessen it, then the first
# one takes the size that fits best within the slew bound. Nothing is taken
# out, since a net joined from two keeps only half its parasitics.
proc balance_control_clock {buffer sizes max_slew} {
  set port [[design_block] findBTerm ctl_clk]
  set x [microns [[$port getBBox] xCenter]]
  set y [expr {[microns [[$port getBBox] yCenter]] + 2.0}]
  lassign [clock_gaps] slow fast
  puts [format "clock balance: ctl_clk %.1f ps ahead of clk at slow, %.1f ps at fast, before" $slow $fast]
  # the first step is judged by a buffer's usual delay at SS and its
  # ratio to FF
  set step_slow 15.0
  set step_fast 9.0
  for {set round 0} {$round < 16} {incr round} {
    set now [worst_magnitude [list $slow $fast]]
    set next [worst_magnitude [list [expr {$slow - $step_slow}] [expr {$fast - $step_fast}]]]
    if {$next > $now - 0.5} break
    insert_buffer -buffer_cell $buffer -net [get_nets [[$port getNet] getName]] \
      -location [list $x $y] -buffer_name ctl_clk_balance -net_name ctl_clk_balance
    lassign [clock_gaps] trial_slow trial_fast
    set step_slow [expr {$slow - $trial_slow}]
    set step_fast [expr {$fast - $trial_fast}]
    set slow $trial_slow
    set fast $trial_fast
    if {$step_slow <= 0 || $step_fast <= 0} {
      error "clock balance: a buffer at the ctl_clk root does not delay ctl_clk"
    }
  }
  set first [first_buffer ctl_clk ctl_clk_balance*]
  if {$first ne {}} {
    set name [$first getName]
    set loads [driven_pins $first]
    set slew_bound [expr {max($max_slew, [clock_slew $loads])}]
    set best [[$first getMaster] getName]
    set best_worst [worst_magnitude [list $slow $fast]]
    foreach size $sizes {
      replace_cell $name $size
      if {[clock_slew $loads] > $slew_bound} continue
      set trial [worst_magnitude [clock_gaps]]
      if {$trial < $best_worst} {
        set best $size
        set best_worst $trial
      }
    }
    replace_cell $name $best
    lassign [clock_gaps] slow fast
  }
  puts [format "clock balance: ctl_clk %.1f ps ahead of clk at slow, %.1f ps at fast" $slow $fast]
  return [list $slow $fast]
}

# the largest offset of the pins from the clock's mean at either corner;
# means holds the mean of each corner
proc worst_pin_offset {pins clock means} {
  set worst 0.0
  dict for {scene mean} $means {
    foreach pin $pins {
      set arrival [register_arrival $pin $clock $scene]
      if {$arrival eq {}} continue
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# The delay cell, of those given, that brings the pins' worst offset from
# the mean at either corner nearest to zero, with no transition at the
# pins over the slew bound; the buffer is taken out again if none helps.
proc fit_delay_cell {buffer pins clock means cells before slew_bound} {
  set best {}
  set best_offset $before
  foreach cell $cells {
    replace_cell $buffer $cell
    if {[clock_slew $pins] > $slew_bound} continue
    set worst [worst_pin_offset $pins $clock $means]
    if {abs($worst) < abs($best_offset)} {
      set best $cell
      set best_offset $worst
    }
  }
  if {$best eq {}} {
    take_out_buffer [[design_block] findInst $buffer]
    return 0
  }
  replace_cell $buffer $best
  return 1
}

proc instance_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [$object getName]
  }
  return $name
}

proc flop_pin {pin} {
  regexp {^(S?DF|ASYNC_DF)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_means {clock} {
  dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]
}

# Port registers clocked more than tolerance ahead of the mean at the scene
# get a delay cell. Where every load of a clock net is a flop clocked ahead
# of the mean, one cell goes after the net's driver; the registers still
# early then get one each at their clock pin. A cell is judged at both
# corners, and its transition at the pins that it drives is held to
# max_slew, or to what they had before where that was more.
proc delay_early_registers {clock scene tolerance cells max_slew} {
  set means [clock_means $clock]
  set mean [dict get $means $scene]
  set nets {}
  foreach entry [port_register_offsets $clock $scene] {
    lassign $entry pin offset
    if {$offset < -$tolerance} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set delayed_nets 0
  set refused 0
  foreach net [lsort -unique $nets] {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    set latest -inf
    foreach load $loads {
      set arrival [register_arrival $load $clock $scene]
      if {$arrival eq {} || ![flop_pin $load]} {
        set latest inf
        break
      }
      set latest [expr {max($latest, $arrival - $mean)}]
    }
    if {$latest >= 0 || [llength $driver] != 1} continue
    set before [worst_pin_offset $loads $clock $means]
    set slew_bound [expr {max($max_slew, [clock_slew $loads])}]
    set inst [[design_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $net] \
      -location [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]] \
      -buffer_name clock_delay -net_name clock_delay]
    set fitted [fit_delay_cell [instance_name $buffer] $loads $clock $means $cells $before $slew_bound]
    incr delayed_nets $fitted
    incr refused [expr {!$fitted}]
  }

  set delayed_registers 0
  foreach entry [port_register_offsets $clock $scene] {
    lassign $entry pin offset
    if {$offset >= -$tolerance} continue
    set before [worst_pin_offset [list $pin] $clock $means]
    set slew_bound [expr {max($max_slew, [clock_slew [list $pin]])}]
    set inst [[design_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -location [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]] \
      -buffer_name clock_delay -net_name clock_delay]
    set fitted [fit_delay_cell [instance_name $buffer] [list $pin] $clock $means $cells $before $slew_bound]
    incr delayed_registers $fitted
    incr refused [expr {!$fitted}]
  }
  puts "clock balance: delay cells on $delayed_nets clock nets and at $delayed_registers port registers of $clock, $refused tried and taken out"
}

# ---------------------------------------------------------------------------
# the partitions' registers against the top's

# a hardened block's clock pin: its input on a net of clock type
proc block_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "clock balance: [$inst getName] has no clock pin on a clock net"
}

proc block_clock_pin {inst} {
  return [get_pins [$inst getName]/[[[block_clock_iterm $inst] getMTerm] getName]]
}

# the block's timing view at a corner, among the libraries read
proc block_view {master scene} {
  set files [expr {$scene eq "fast" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}]
  foreach lib $::env($files) {
    if {[string match "${master}_*.lib" [file tail $lib]]} {
      return $lib
    }
  }
  error "clock balance: no $scene timing view of $master"
}

# linear interpolation in a table row at x
proc table_value {indices values x} {
  if {$x <= [lindex $indices 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set x1 [lindex $indices $i]
    if {$x <= $x1 || $i == [llength $indices] - 1} {
      set x0 [lindex $indices [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# The insertion from the block's clock pin to its registers, midway between
# the early and late insertion that its view gives (min_clock_tree_path and
# max_clock_tree_path, rising), at the pin's transition. The timing model
# writer puts these two arcs on the clock pin alone. Each view is read once.
proc view_insertion {lib slew} {
  if {![info exists ::view_tables($lib)]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set tables {}
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;"
      append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
      if {![regexp $pattern $text -> template values]} {
        error "clock balance: no ${kind}_clock_tree_path in $lib"
      }
      set pattern {lu_table_template\(}
      append pattern $template {\) \{[^\}]*index_1\("([^"]+)"\)}
      if {![regexp $pattern $text -> indices]} {
        error "clock balance: no template $template in $lib"
      }
      set indices [split [string map {" " ""} $indices] ,]
      set values [split [string map {" " ""} $values] ,]
      lappend tables [list [lrange $indices 0 [expr {[llength $values] - 1}]] $values]
    }
    set ::view_tables($lib) $tables
  }
  set insertion {}
  foreach table $::view_tables($lib) {
    lappend insertion [table_value {*}$table $slew]
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

# a pin's rising transition at one corner
proc pin_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "clock balance: no transition at [get_full_name $pin] at $scene"
  }
  return $slew
}

# offset of a block's registers from the top's mean arrival: the arrival at
# its clock pin plus the view's insertion, less the mean
proc block_offset {inst clock scene mean} {
  set pin [block_clock_pin $inst]
  set view [view_insertion [block_view [[$inst getMaster] getName] $scene] [pin_slew $pin $scene]]
  return [expr {[register_arrival $pin $clock $scene] + $view - $mean}]
}

# the offsets at the slow and the fast corner; means holds each corner's
proc block_offsets {inst clock means} {
  list [block_offset $inst $clock slow [dict get $means slow]] [block_offset $inst $clock fast [dict get $means fast]]
}

# the instances of a hardened partition
proc partition_instances {master} {
  set found {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "clock balance: no instance of $master"
  }
  return $found
}

# Each partition whose registers are clocked more than tolerance from the
# top's mean at either corner gets buffers ahead of its clock pin. The
# partitions' trees and the buffers scale more from FF to SS than the top's
# tree, so one balanced at SS ends early at FF: the balance takes the
# smaller of the two offsets' larger magnitude. A buffer is added while one
# more step, as the last one measured, would lessen it, then the last one
# takes the size that fits best within the slew bound at the pin. The top's
# tree reaches the pins by the views' insertion on estimated wires, which
# routing and the clock balance move.
proc balance_partition_pins {master clock tolerance buffer sizes max_slew} {
  set means [clock_means $clock]
  foreach inst [partition_instances $master] {
    set name [$inst getName]
    set pin [block_clock_pin $inst]
    lassign [block_offsets $inst $clock $means] slow fast
    set before [list $slow $fast]
    set slew_bound [expr {max($max_slew, [clock_slew [list $pin]])}]
    set box [$inst getBBox]
    set iterm [block_clock_iterm $inst]
    # the first step is judged by a buffer's usual delay at SS and its
    # ratio to FF
    set step_slow 15.0
    set step_fast 9.0
    set inserted {}
    for {set round 0} {$round < 8} {incr round} {
      set now [worst_magnitude [list $slow $fast]]
      set next [worst_magnitude [list [expr {$slow + $step_slow}] [expr {$fast + $step_fast}]]]
      if {$now <= $tolerance || $next > $now - 0.5} break
      lassign [$iterm getAvgXY] found x y
      # just outside the block's edge nearest the pin
      set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      set out [dbu 3.0]
      switch $side {
        0 { set x [expr {[$box xMin] - $out}] }
        1 { set x [expr {[$box xMax] + $out}] }
        2 { set y [expr {[$box yMin] - $out}] }
        3 { set y [expr {[$box yMax] + $out}] }
      }
      set added [insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance]
      lappend inserted [instance_name $added]
      lassign [block_offsets $inst $clock $means] trial_slow trial_fast
      set step_slow [expr {$trial_slow - $slow}]
      set step_fast [expr {$trial_fast - $fast}]
      set slow $trial_slow
      set fast $trial_fast
      if {$step_slow <= 0 || $step_fast <= 0} {
        error "clock balance: a buffer ahead of $name does not delay its clock"
      }
    }
    if {[llength $inserted]} {
      set last [lindex $inserted end]
      set best [[[[design_block] findInst $last] getMaster] getName]
      set best_worst [worst_magnitude [list $slow $fast]]
      foreach size $sizes {
        replace_cell $last $size
        if {[clock_slew [list $pin]] > $slew_bound} continue
        set trial [worst_magnitude [block_offsets $inst $clock $means]]
        if {$trial < $best_worst} {
          set best $size
          set best_worst $trial
        }
      }
      replace_cell $last $best
      lassign [block_offsets $inst $clock $means] slow fast
    }
    puts [format "clock balance: %s registers %.1f ps from the top's mean at slow, %.1f ps at fast (%.1f and %.1f before), %d buffers ahead of its clock pin" \
      $name $slow $fast {*}$before [llength $inserted]]
  }
}

# ---------------------------------------------------------------------------
# late port registers

# the cells of the clock path above a register's clock pin, nearest first
proc clock_path_cells {pin} {
  set cells {}
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
  set net [[[[design_block] findInst $inst_name] findITerm $pin_name] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

# the register clock pins below a clock cell, through buffers and gates
proc clock_sinks {inst} {
  set sinks {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set stack [list [[$inst findITerm $output] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend stack [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend stack [[$load findITerm GCLK] getNet]
      } elseif {[[$load getMaster] isSequential]} {
        lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc port_register_window {clock scene} {
  set offsets [port_register_offsets $clock $scene]
  return [expr {max([lindex $offsets 0 1], -[lindex $offsets end 1])}]
}

# the window, and the lateness past the tolerance summed over the port
# registers
proc port_register_lateness {clock scene tolerance} {
  set offsets [port_register_offsets $clock $scene]
  set excess 0.0
  foreach entry $offsets {
    set offset [lindex $entry 1]
    if {$offset <= $tolerance} break
    set excess [expr {$excess + $offset - $tolerance}]
  }
  return [list [expr {max([lindex $offsets 0 1], -[lindex $offsets end 1])}] $excess]
}

# the other cells that a clock cell may take: clock buffers of the sizes
# given, gates of the sizes without the DC variant
proc other_masters {master buffers gates} {
  if {[string match ICG* $master]} {
    set family $gates
  } elseif {[string match BUF* $master] && $master in $buffers} {
    set family $buffers
  } else {
    # a buffer outside the family is a balance or delay cell
    return {}
  }
  return [lsearch -all -inline -exact -not $family $master]
}

# the largest offset of the pins from the mean at the other corner
proc other_corner_offset {pins clock scene} {
  set other [expr {$scene eq "slow" ? "fast" : "slow"}]
  worst_pin_offset $pins $clock [dict create $other [mean_clock_arrival $clock $other]]
}

# Port registers clocked more than tolerance after the mean: the clock
# cells above them, from the register upwards, take another size where
# that lessens their lateness past the tolerance, summed over all port
# registers at the scene, without widening the window, and with setup at
# the slow corner no worse than before or than the floor. Several gated
# branches lie near the late end, so the sum and not the window alone
# judges a change. A size is refused where it takes a clock pin below the
# cell over max_slew, or a register below it further than window_limit
# from the mean at the other corner (either beyond what they had before).
# Registers are taken latest first, at most register_limit of them, so that
# the result does not depend on the machine's load.
proc speed_late_registers {clock scene tolerance buffers gates setup_floor register_limit max_slew window_limit} {
  set start [clock seconds]
  set taken 0
  lassign [port_register_lateness $clock $scene $tolerance] window excess
  puts [format "clock balance: port registers within %.1f ps, %.1f ps past %.1f ps in all" $window $excess $tolerance]
  set setup [worst_slack -max -scene slow]
  set tried {}
  set resized 0
  foreach entry [port_register_offsets $clock $scene] {
    lassign $entry pin offset
    if {$offset <= $tolerance || $taken >= $register_limit} break
    incr taken
    foreach cell [clock_path_cells $pin] {
      set name [$cell getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set sinks [clock_sinks $cell]
      if {![llength $sinks]} continue
      set mean [mean_clock_arrival $clock $scene]
      set total 0.0
      set counted 0
      foreach sink $sinks {
        set arrival [register_arrival $sink $clock $scene]
        if {$arrival eq {}} continue
        set total [expr {$total + $arrival - $mean}]
        incr counted
      }
      # a branch that is not late as a whole is left as it is
      if {!$counted || $total / $counted <= 0} continue
      set original [[$cell getMaster] getName]
      set masters [other_masters $original $buffers $gates]
      if {![llength $masters]} continue
      set loads [concat [driven_pins $cell] $sinks]
      set slew_bound [expr {max($max_slew, [clock_slew $loads])}]
      set other_bound [expr {max($window_limit, abs([other_corner_offset $sinks $clock $scene]))}]
      set best $original
      set best_window $window
      set best_excess $excess
      foreach master $masters {
        replace_cell $name $master
        if {[clock_slew $loads] > $slew_bound} continue
        lassign [port_register_lateness $clock $scene $tolerance] trial_window trial_excess
        set trial_setup [worst_slack -max -scene slow]
        if {$trial_setup < min($setup, $setup_floor)} continue
        if {abs([other_corner_offset $sinks $clock $scene]) > $other_bound} continue
        if {$trial_window < $best_window - 0.05 \
            || ($trial_window <= $best_window + 0.02 && $trial_excess < $best_excess - 1.0)} {
          set best $master
          set best_window $trial_window
          set best_excess $trial_excess
        }
      }
      replace_cell $name $best
      if {$best ne $original} {
        incr resized
        set window $best_window
        set excess $best_excess
        set setup [worst_slack -max -scene slow]
        puts [format "clock balance: %s %s -> %s, port registers within %.1f ps, %.1f ps past %.1f ps" \
          $name $original $best $window $excess $tolerance]
      }
    }
  }
  puts "clock balance: $resized clock cells above $taken late port registers of $clock resized in [expr {[clock seconds] - $start}] s"
}
