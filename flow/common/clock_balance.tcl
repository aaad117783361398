# clock arrival at a register's clock pin, midway between early and late,
# as the port budgets count it
proc register_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# clock pins of the registers that ports reach or that reach ports
proc port_register_pins {clock} {
  set pins {}
  set clocks [get_clocks $clock]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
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

proc clock_gap {} {
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ctl_clk slow]}
}

# ctl_clk's mean arrival against that of clk at the slow corner: buffers
# are added at the ctl_clk root while ctl_clk is early by more than half a
# buffer, then the first one takes the size that fits best. Nothing is
# taken out, since a net joined from two keeps only half its parasitics.
proc balance_control_clock {buffer sizes} {
  set port [[design_block] findBTerm ctl_clk]
  set x [microns [[$port getBBox] xCenter]]
  set y [expr {[microns [[$port getBBox] yCenter]] + 2.0}]
  set gap [clock_gap]
  set step 0.0
  for {set round 0} {$round < 16 && $gap > $step / 2} {incr round} {
    insert_buffer -buffer_cell $buffer -net [get_nets [[$port getNet] getName]] \
      -location [list $x $y] -buffer_name ctl_clk_balance -net_name ctl_clk_balance
    set previous $gap
    set gap [clock_gap]
    set step [expr {$previous - $gap}]
    if {$step <= 0} {
      error "clock balance: a buffer at the ctl_clk root does not delay ctl_clk"
    }
  }
  set first [first_buffer ctl_clk ctl_clk_balance*]
  if {$first ne {}} {
    set best [[$first getMaster] getName]
    set best_gap $gap
    foreach size $sizes {
      replace_cell [$first getName] $size
      set gap [clock_gap]
      if {abs($gap) < abs($best_gap)} {
        set best $size
        set best_gap $gap
      }
    }
    replace_cell [$first getName] $best
    set gap $best_gap
  }
  puts [format "clock balance: ctl_clk %.1f ps ahead of clk at slow" $gap]
  return $gap
}

# the delay cell, of those given, that brings the pins' worst offset from
# the mean nearest to zero; the buffer is taken out again if none helps
proc fit_delay_cell {buffer pins clock scene mean cells before} {
  set best {}
  set best_offset $before
  foreach cell $cells {
    replace_cell $buffer $cell
    set worst 0.0
    foreach pin $pins {
      set offset [expr {[register_arrival $pin $clock $scene] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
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

# Port registers clocked more than tolerance ahead of the mean get a delay
# cell. Where every load of a clock net is a flop clocked ahead of the
# mean, one cell goes after the net's driver; the registers still early
# then get one each at their clock pin.
proc delay_early_registers {clock scene tolerance cells} {
  set mean [mean_clock_arrival $clock $scene]
  set nets {}
  foreach entry [port_register_offsets $clock $scene] {
    lassign $entry pin offset
    if {$offset < -$tolerance} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set delayed_nets 0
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
    set inst [[design_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $net] \
      -location [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]] \
      -buffer_name clock_delay -net_name clock_delay]
    incr delayed_nets [fit_delay_cell [instance_name $buffer] $loads $clock $scene $mean $cells $latest]
  }

  set delayed_registers 0
  foreach entry [port_register_offsets $clock $scene] {
    lassign $entry pin offset
    if {$offset >= -$tolerance} continue
    set inst [[design_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -location [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]] \
      -buffer_name clock_delay -net_name clock_delay]
    incr delayed_registers [fit_delay_cell [instance_name $buffer] [list $pin] $clock $scene $mean $cells $offset]
  }
  puts "clock balance: delay cells on $delayed_nets clock nets and at $delayed_registers port registers of $clock"
}
