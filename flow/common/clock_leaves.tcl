# leaf buffers of a clock tree that no clock gate drives

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# a leaf qualifies when the chain of buffers above it reaches the clock port
# without passing a clock gate, so a macro hung beside it gets every edge
proc ungated {leaf port} {
  set inst $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set inst [net_driver $net]
    if {$inst eq {}} {
      return 0
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

proc ungated_leaves {leaves port} {
  set kept {}
  foreach leaf $leaves {
    if {[ungated $leaf $port]} {
      lappend kept $leaf
    }
  }
  if {[llength $kept] == 0} {
    error "clock tree: no leaf buffer of $port outside the clock gates"
  }
  return $kept
}
