# clock tree plan
#   clk: one tree from the pin at the south mouth of the channel west of
#   u_layer2 to the top's flops, lockup latches and clock gates, whose gated
#   branches are balanced against the rest, and to the four partition clock
#   pins. A partition pin counts with the clock latency of the partition's
#   Liberty view (about 205 ps at the slow corner), so the tree reaches it
#   that much ahead of the top's own flops, at about 190 ps.
#   tables: their clock pins come off clk before the tree; afterwards each is
#   driven by a buffer of the leaf size, fed from the net that feeds the
#   nearest leaf buffer, so a table is clocked with the ingress flops around
#   it and not on a macro branch of its own
#   ctl_clk: a small tree of its own, then buffers at its root until the mean
#   arrival at its registers meets that of clk at the slow corner, since
#   paths between the two clocks are timed as synchronous; balanced again
#   after routing (eco.tcl)
#   tck: a small tree of its own
#   wires: trunk nets on M5 to M7, where the estimates price them
#   cells: super-low-threshold buffers, BUFx24 at the root and BUFx12f to
#   BUFx24 below, for an insertion of about 395 ps at the slow corner;
#   clock gates all of one size
#   skew: at most 20 ps over a tree, which routing widens, so that every
#   port register stays within 30 ps of the mean arrival
#   slew: 50 ps at the slow corner on clock pins, which keeps them under
#   60 ps at the typical one

source flow/common/corners.tcl
source flow/common/clock_leaves.tcl
source $::env(LAYOUT_HOOKS)

read_db $results/place.odb

# The tree builder keeps its cells out of an inclusive region, so with the
# readout pins' region standing it built the east region's branch from the
# strips' corners, 200 um up and down the region. Its cells are placed by
# now, and the region goes.
foreach region [[design_block] getRegions] {
  if {[$region getName] ne "readout_pins"} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement

# table clock pins off the clock net
set block [design_block]
set table_macros {}
foreach master $table_masters {
  set table_macros [concat $table_macros [instances_of $master]]
}
foreach table $table_macros {
  [$table findITerm clk] disconnect
}

# Synthesis gives every clock gate the smallest size, which after routing
# clocked gated branches 30 ps and more after the mean. Each gate takes one
# size for all, strong enough to drive its branch as the tree builder
# expects.
foreach inst [[design_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $clock_gate_master
  }
}

# Every other step bars the super-low-threshold cells, so the tree's own are
# freed for the tree alone and barred again before the repairs.
unset_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]
bounded_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew $clock_balanced
report_cts
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# a table takes the leaf buffer nearest its clock pin as its model
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} continue
    if {[$output getSigType] ne "CLOCK"} continue
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set leaves [ungated_leaves [leaf_buffers] clk]
foreach table $table_macros {
  set pin [$table findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  set distance inf
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  set name "[regsub -all {[^A-Za-z0-9_]} [$table getName] _]_clock"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - [dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$table getName] beside leaf [$nearest getName], [format %.1f [microns $distance]] um away"
}
global_connect
detailed_placement

# the port budgets count from the mean arrival from here on, which is
# taken on the estimated wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# ctl_clk against clk: delay at the ctl_clk root until its registers' mean
# arrival meets that of the clk registers at the slow corner
set core_arrival [mean_clock_arrival clk slow]
set control_arrival [mean_clock_arrival ctl_clk slow]
set control_port [[$block findBTerm ctl_clk] getNet]
set port_x [microns [[[$block findBTerm ctl_clk] getBBox] xCenter]]
set port_y [microns [[[$block findBTerm ctl_clk] getBBox] yCenter]]
set padding 0
set step 0
while {$core_arrival - $control_arrival > max($clock_balance_tolerance, $step / 2)} {
  insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [$control_port getName]] \
    -location [list [expr {$port_x + 0.5 * $padding}] [expr {$port_y + 2.0}]] -buffer_name ctl_clk_balance -net_name ctl_clk_balance
  incr padding
  estimate_parasitics -placement
  set previous $control_arrival
  set control_arrival [mean_clock_arrival ctl_clk slow]
  set step [expr {$control_arrival - $previous}]
  if {$step <= 0 || $padding > 64} {
    error "clock tree: ctl_clk does not reach clk by padding at its root"
  }
}
puts [format "clock tree: %d buffers at the ctl_clk root, mean arrival %.1f ps against %.1f ps of clk at slow" $padding $control_arrival $core_arrival]
detailed_placement

estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
foreach clock {clk ctl_clk tck} {
  foreach corner {slow fast} {
    puts [format "clock tree: %s mean arrival %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}
foreach table $table_macros {
  report_arrival -scene slow [get_pins [$table getName]/clk] -digits 1
}
foreach partition $partitions {
  report_arrival -scene slow [get_pins $partition/clk] -digits 1
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
# Hold waits for the global routes: repaired here on the placement's
# estimates as well, each step kept its own margin, and the ul_in inputs
# took up to four delay cells where two serve.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner {slow fast} {
  puts [format "timing %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage cts
