# the kit's scan flop (SDFH) has QN only, like the DFFHQN that synthesis maps
# to, so a swap keeps every functional connection and a chain runs QN to SI

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [design_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

# logic whose outputs nothing reads any more, such as the ties and buffers
# that held the scan outputs and test enables low before insertion; repeated,
# since removing a buffer can leave its tie cell idle
proc remove_idle_cells {} {
  set removed 0
  while 1 {
    set idle {}
    foreach inst [[design_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      set outputs 0
      set read 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set read 1
        }
      }
      if {$outputs && !$read} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach inst $idle {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# the database swaps masters only between cells with the same pins, so the
# scan flop takes the plain flop's name and connections in its place
proc replace_master {inst master} {
  set block [design_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# every DFFHQN to the SDFH of the same drive and threshold, but those named in
# skip; scan enable to the scan flops and to the clock gates' test enable
proc scan_swap {skip} {
  set db [ord::get_db]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [[design_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
      continue
    }
    if {[name_matches [$inst getName] $skip]} {
      continue
    }
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan eq "NULL" || $scan eq ""} {
      error "scan: no scan flop for $master"
    }
    set inst [replace_master $inst $scan]
    connect_pin $inst SE $scan_en
    incr swapped
  }

  set gates 0
  foreach inst [instances_of ICG*] {
    connect_pin $inst SE $scan_en
    incr gates
  }

  set unswapped 0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      if {[name_matches [$inst getName] $skip]} {
        lappend kept [$inst getName]
      } else {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr unswapped
      }
    }
  }
  set idle [remove_idle_cells]
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] kept off the chains ([join $kept {, }]), $idle idle cells removed"
  if {$unswapped} {
    error "scan: $unswapped registers left without a scan flop"
  }
}

# Hilbert-curve index of a point on an n x n grid, n a power of two
proc hilbert_index {n x y} {
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

# chains of equal length (within one flop) along a Hilbert curve over the
# placed scan flops, so that each covers one compact patch of the core; a
# chain never ends on a synchronizer's first stage
proc scan_stitch {count sync_first buffer} {
  set block [design_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set span [expr {max([$core dx], [$core dy])}]
  set grid 256

  set flops {}
  foreach inst [instances_of SDFH*] {
    set box [$inst getBBox]
    set gx [expr {min($grid - 1, int(([$box xCenter] - $x0) * $grid / $span))}]
    set gy [expr {min($grid - 1, int(([$box yCenter] - $y0) * $grid / $span))}]
    lappend flops [list [hilbert_index $grid $gx $gy] [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  set db [ord::get_db]
  set buffer_master [$db findMaster $buffer]
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set members [lmap entry [lrange $flops $start [expr {$start + $length - 1}]] { lindex $entry 2 }]
    incr start $length

    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
      if {![name_matches [[lindex $members $last] getName] $sync_first]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: chain $chain holds only synchronizer stages"
    }
    if {$last != $length - 1} {
      set tail [lindex $members $last]
      set members [lreplace $members $last $last]
      lappend members $tail
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne "NULL" && [$port getNet] ne ""} {
      $port disconnect
    }
    set out [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    set box [[lindex $members end] getBBox]
    $driver setLocation [$box xMin] [$box yMin]
    $driver setPlacementStatus PLACED
    lappend lengths $length
  }
  global_connect
  set idle [remove_idle_cells]
  puts "scan: $count chains of [join $lengths { }] flops, $idle idle cells removed"
}
