# chains of the top: each runs from its scan input through a segment of the
# top's own flops and a lockup latch into one segment of a partition, whose
# scan output is the chain's scan output

# Lengths of a partition's segments, traced in its netlist from each scan
# input along SI and QN, through the buffers and inverters that repair left
# on the chain.
proc partition_segment_lengths {netlist count} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  set loads [dict create]
  set outputs [dict create]
  foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master inst body]} continue
    if {[string match SDFH* $master]} {
      set input SI
      set output QN
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
      set output Y
    } else {
      continue
    }
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
      set net [string trim $net]
      if {$pin eq $input} {
        dict lappend loads $net [list $inst [expr {$input eq "SI"}]]
      } elseif {$pin eq $output} {
        dict set outputs $inst $net
      }
    }
  }

  set lengths {}
  for {set segment 0} {$segment < $count} {incr segment} {
    set net "scan_in\[$segment\]"
    set length 0
    while 1 {
      # flops reached from this net through buffers alone
      set flops {}
      set ends 0
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "scan_out\[$segment\]"} {
          incr ends
        }
        if {![dict exists $loads $current]} continue
        foreach load [dict get $loads $current] {
          lassign $load inst is_flop
          if {$is_flop} {
            lappend flops $inst
          } elseif {[dict exists $outputs $inst]} {
            lappend pending [dict get $outputs $inst]
          }
        }
      }
      if {[llength $flops] > 1} {
        error "scan: partition segment $segment forks after $length flops ([join $flops {, }])"
      }
      if {![llength $flops]} {
        if {!$ends} {
          error "scan: partition segment $segment stops after $length flops without reaching scan_out\[$segment\]"
        }
        break
      }
      incr length
      if {$length > 100000 || ![dict exists $outputs [lindex $flops 0]]} {
        error "scan: partition segment $segment does not end"
      }
      set net [dict get $outputs [lindex $flops 0]]
    }
    lappend lengths $length
  }
  return $lengths
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc place_beside {inst x y {status PLACED}} {
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Top segments of balanced length: the partition segments are given, so
# each chain's top segment makes up its total to the mean. The top's flops
# are ordered along a Hilbert curve, which runs west to east over the die,
# and cut into consecutive segments for chains 0 to 31 in turn. The ctl_clk
# flops stay together in the middle of as few segments as hold them, so that
# few chains cross between the clk and ctl_clk trees. A chain starts on clk,
# as its scan input is timed against clk.
proc top_scan_stitch {partitions segments lengths sync_first latch_master core_clock control_clock report} {
  set block [design_block]
  set chains [expr {[llength $partitions] * $segments}]

  # flops and their domains
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set span [expr {max([$core dx], [$core dy])}]
  set grid 256
  set core_flops {}
  set control_flops {}
  foreach inst [instances_of SDFH*] {
    set clock [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    set gx [expr {min($grid - 1, int(([$box xCenter] - $x0) * $grid / $span))}]
    set gy [expr {min($grid - 1, int(([$box yCenter] - $y0) * $grid / $span))}]
    set entry [list [hilbert_index $grid $gx $gy] [$inst getName] $inst]
    if {$clock eq $core_clock} {
      lappend core_flops $entry
    } elseif {$clock eq $control_clock} {
      lappend control_flops $entry
    } else {
      error "scan: [$inst getName] is clocked from '$clock'"
    }
  }
  set core_flops [lsort -integer -index 0 [lsort -index 1 $core_flops]]
  set control_flops [lsort -integer -index 0 [lsort -index 1 $control_flops]]
  set total [expr {[llength $core_flops] + [llength $control_flops]}]

  # top segment lengths
  set all [expr {$total + [llength $partitions] * [tcl::mathop::+ {*}$lengths]}]
  set top_lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_total [expr {$all / $chains + ($chain < $all % $chains)}]
    lappend top_lengths [expr {$chain_total - [lindex $lengths [expr {$chain % $segments}]]}]
  }
  set surplus [expr {$total - [tcl::mathop::+ {*}$top_lengths]}]
  for {set chain 0} {$surplus != 0} {set chain [expr {($chain + 1) % $chains}]} {
    set step [expr {$surplus > 0 ? 1 : -1}]
    lset top_lengths $chain [expr {[lindex $top_lengths $chain] + $step}]
    incr surplus [expr {-$step}]
  }
  foreach length $top_lengths {
    if {$length < 2} {
      error "scan: top segments of $top_lengths flops"
    }
  }

  # The ctl_clk run is cut into as few pieces as leave each segment a
  # quarter of clk flops, and the pieces go to the segments around the one
  # where the run's middle falls.
  set runs [dict create]
  set count [llength $control_flops]
  if {$count} {
    set room [expr {int(0.75 * [tcl::mathfunc::min {*}$top_lengths])}]
    set pieces [expr {($count + $room - 1) / $room}]
    set middle [lindex $control_flops [expr {$count / 2}] 0]
    set position 0
    foreach entry $core_flops {
      if {[lindex $entry 0] >= $middle} break
      incr position
    }
    set segment 0
    set start 0
    foreach length $top_lengths {
      if {$start + $length > $position} break
      incr start $length
      incr segment
    }
    set first [expr {max(0, min($chains - $pieces, $segment - $pieces / 2))}]
    set start 0
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set size [expr {$count / $pieces + ($piece < $count % $pieces)}]
      set run [lrange $control_flops $start [expr {$start + $size - 1}]]
      dict set runs [expr {$first + $piece}] [lmap entry $run { list [lindex $entry 2] control }]
      incr start $size
    }
  }

  set core_net [[$block findBTerm $core_clock] getNet]
  set control_net [[$block findBTerm $control_clock] getNet]
  set db [ord::get_db]
  set latch [$db findMaster $latch_master]
  if {$latch eq "NULL" || $latch eq ""} {
    error "scan: no master $latch_master"
  }

  set table [open $report w]
  puts $table "chain\tposition\telement\tkind\tclock\tflops"
  set start 0
  set chain_lengths {}
  set crossings 0
  set order [lmap entry $core_flops { list [lindex $entry 2] core }]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [lindex $partitions [expr {$chain / $segments}]]
    set segment [expr {$chain % $segments}]
    set length [lindex $top_lengths $chain]
    set run {}
    if {[dict exists $runs $chain]} {
      set run [dict get $runs $chain]
    }
    set core_count [expr {$length - [llength $run]}]
    set core_part [lrange $order $start [expr {$start + $core_count - 1}]]
    incr start $core_count
    set half [expr {$core_count / 2}]
    set members [concat [lrange $core_part 0 [expr {$half - 1}]] $run [lrange $core_part $half end]]
    set target [[$block findInst $partition] findITerm "scan_in\[$segment\]"]
    lassign [$target getAvgXY] found target_x target_y

    # the direction with the shorter ends
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_box [$port getBBox]
    set first_box [[lindex $members 0 0] getBBox]
    set last_box [[lindex $members end 0] getBBox]
    set forward [expr {abs([$port_box xCenter] - [$first_box xCenter]) + abs([$port_box yCenter] - [$first_box yCenter]) \
      + abs([$last_box xCenter] - $target_x) + abs([$last_box yCenter] - $target_y)}]
    set backward [expr {abs([$port_box xCenter] - [$last_box xCenter]) + abs([$port_box yCenter] - [$last_box yCenter]) \
      + abs([$first_box xCenter] - $target_x) + abs([$first_box yCenter] - $target_y)}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }
    if {[lindex $members 0 1] ne "core" || [lindex $members end 1] ne "core"} {
      error "scan: chain $chain would start or end its top segment on a ctl_clk flop"
    }

    # no synchronizer's first stage ahead of a latch or a partition
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      set here [lindex $members $index]
      set next [lindex $members [expr {$index + 1}]]
      if {$next ne "" && [lindex $next 1] eq [lindex $here 1]} continue
      if {![name_matches [[lindex $here 0] getName] $sync_first]} continue
      set swap [expr {$index - 1}]
      while {$swap >= 0 && ([lindex $members $swap 1] ne [lindex $here 1] || [name_matches [[lindex $members $swap 0] getName] $sync_first])} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan: chain $chain has no flop to end its run in place of [[lindex $here 0] getName]"
      }
      set other [lindex $members $swap]
      lset members $swap $here
      lset members $index $other
    }

    # the partition's scan input leaves the port
    $target disconnect
    set previous [port_net "scan_in\[$chain\]"]
    puts $table "$chain\t0\tscan_in\[$chain\]\tport\t\t0"
    set position 1
    set domain [lindex $members 0 1]
    set index 0
    foreach member $members {
      lassign $member inst kind
      if {$kind ne $domain} {
        # between the clk and ctl_clk flops, through a latch on the clock left
        set name "scan_lockup_[expr {$domain eq "core" ? $core_clock : $control_clock}]_$chain"
        set lockup [odb::dbInst_create $block $latch $name]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [expr {$domain eq "core" ? $core_net : $control_net}]
        set previous [odb::dbNet_create $block "${name}_q"]
        [$lockup findITerm Q] connect $previous
        set box [[lindex $members [expr {$index - 1}] 0] getBBox]
        place_beside $lockup [$box xMin] [$box yMin]
        puts $table "$chain\t$position\t$name\tlatch\t[expr {$domain eq "core" ? $core_clock : $control_clock}]\t0"
        incr position
        incr crossings
        set domain $kind
      }
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL" || $previous eq ""} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $table "$chain\t$position\t[string map {\\ {}} [$inst getName]]\tflop\t[expr {$kind eq "core" ? $core_clock : $control_clock}]\t1"
      incr position
      incr index
    }

    # lockup latch on clk, open while clk is low, at the partition's pin
    set name "scan_lockup_$chain"
    set lockup [odb::dbInst_create $block $latch $name]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $core_net
    set net [odb::dbNet_create $block "${name}_q"]
    [$lockup findITerm Q] connect $net
    $target connect $net
    place_beside $lockup [expr {round($target_x)}] [expr {round($target_y) - [dbu 1.0]}] FIRM
    puts $table "$chain\t$position\t$name\tlatch\t$core_clock\t0"
    incr position
    set partition_length [lindex $lengths $segment]
    puts $table "$chain\t$position\t$partition segment $segment\tpartition\t$core_clock\t$partition_length"
    incr position
    puts $table "$chain\t$position\tscan_out\[$chain\]\tport\t\t0"

    set out [$block findBTerm "scan_out\[$chain\]"]
    set source [[$block findInst $partition] findITerm "scan_out\[$segment\]"]
    if {[$source getNet] eq "NULL" || [$source getNet] eq "" || [$out getNet] eq "NULL" || [$out getNet] eq ""} {
      error "scan: scan_out\[$chain\] is not wired from $partition/scan_out\[$segment\]"
    }
    lappend chain_lengths [expr {$length + $partition_length}]
  }
  close $table
  if {$start != [llength $order]} {
    error "scan: $start of [llength $order] flops stitched"
  }

  global_connect
  set idle [remove_idle_cells]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  puts "scan: [llength $core_flops] flops on $core_clock and [llength $control_flops] on $control_clock in the top"
  puts "scan: $chains chains of [join $chain_lengths { }] flops, top segments of [join $top_lengths { }], partition segments of [join $lengths { }]"
  puts [format "scan: longest %d, shortest %d, spread %.2f%%, %d lockup latches between clk and ctl_clk, %d idle cells removed" \
    $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}] $crossings $idle]
  return $chain_lengths
}

# Groups of at most size points, split along the longer side, each group a
# list of {object x y}.
proc split_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($count * ($groups / 2)) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] [split_groups [lrange $sorted $first end] $size]]
}

# A buffer tree on a port's net: the loads, with any buffers that stood on
# the net taken out, are split into clusters by place, each driven by a
# buffer at its centre, and these again in groups up to the port.
proc port_buffer_tree {port leaf_size branching leaf_master upper_master prefix} {
  set block [design_block]
  set root [port_net $port]

  # flatten
  set loads {}
  set pending [list $root]
  set removed {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        lappend removed $inst
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        error "$prefix: inverter [$inst getName] on $port"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $removed {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }

  set points {}
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      $iterm disconnect
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }

  set db [ord::get_db]
  set level 0
  set size $leaf_size
  set master [$db findMaster $leaf_master]
  set levels {}
  set buffers {}
  while {[llength $points] > $branching || $level == 0} {
    set next {}
    set index 0
    foreach group [split_groups $points $size] {
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
      incr index
    }
    lappend levels [llength $next]
    set points $next
    set size $branching
    set master [$db findMaster $upper_master]
    incr level
  }
  foreach point $points {
    [lindex $point 0] connect $root
  }
  global_connect
  puts "$prefix: [llength $loads] loads of $port under [join [lreverse $levels] { + }] buffers, [llength $removed] buffers taken out"
  return $buffers
}

# Placement would draw each lockup latch towards the flops ahead of it, and
# buffer the wire that it leaves behind. The latch stays fixed beside the
# partition pin that it drives while the rest is placed, since it opens only
# half a period before the partition samples it, and is then freed for
# legalization.
proc release_lockups {} {
  set released 0
  foreach inst [[design_block] getInsts] {
    if {[regexp {^scan_lockup_[0-9]+$} [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  return $released
}
