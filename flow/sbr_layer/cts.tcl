# clock tree plan
#   sinks: the scan flops, straight on clk or behind the clock gates, which
#   the tree balances as gated branches, in one tree
#   banks: their clock pins come off clk before the tree, which would
#   otherwise spend a level on them. Each is then driven by a copy of the
#   nearest leaf buffer, fed from the same net, so that it stands as one more
#   leaf and is clocked within 30 ps of the flops' mean arrival, mostly ahead
#   of it with the clock gates. A bank clocked early eases its 50 ps input
#   hold and gives the one-cycle read path more time.
#   wires: estimated as M5, where the tree's upper levels are routed
#   cells: super-low-threshold buffers, BUFx16f at the root and BUFx4 to
#   BUFx12f below, with low-threshold BUFx12f at the leaves, for an
#   insertion of about 210 ps at the slow corner. The rest of the design
#   keeps to the low and regular thresholds.
#   skew: at most 30 ps over the tree, so that every port register stays
#   within 30 ps of the mean arrival
#   slew: 50 ps at the slow corner on clock pins, which keeps them under
#   60 ps at the typical one

source flow/common/corners.tcl
source flow/common/clock_leaves.tcl
source $::env(LAYOUT_HOOKS)

read_db $results/place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# bank clock pins off the clock net
set block [design_block]
set banks [instances_of $bank_master]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}

# Every other step bars the super-low-threshold cells, so the tree's own are
# freed for the tree alone and barred again before the repairs.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
unset_dont_use [get_lib_cells [concat BUFx16f_ASAP7_75t_SL $clock_buffers]]
set_wire_rc -clock -layer M5
bounded_clock_tree BUFx16f_ASAP7_75t_SL $clock_buffers 30 50
report_cts

# An SLVT leaf draws about 45% more internal power than an LVT one, and
# with SLVT leaves the drop at the busiest leaf reached 0.50% of VDD
# against the partition's 0.4%. The leaves take the LVT cell of the same
# size, every one alike, so the tree stays balanced.
foreach inst [[design_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf* [$inst getName]] && [string match *_ASAP7_75t_SL $master]} {
    replace_cell [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  }
}

# The grid beside a bank also feeds the bank, so a trunk buffer within
# bank_clearance of one takes the LVT cell too: in layout L8 one such
# buffer set the partition's worst drop on VSS.
foreach inst [[design_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![string match *_ASAP7_75t_SL $master]} continue
  set box [$inst getBBox]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    set dx [expr {max([$bank_box xMin] - [$box xMax], [$box xMin] - [$bank_box xMax], 0)}]
    set dy [expr {max([$bank_box yMin] - [$box yMax], [$box yMin] - [$bank_box yMax], 0)}]
    if {[microns [expr {max($dx, $dy)}]] <= $bank_clearance} {
      replace_cell [$inst getName] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
      break
    }
  }
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

set leaves {}
foreach inst [[design_block] getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves $inst
  }
}
set leaves [ungated_leaves $leaves clk]

foreach bank $banks {
  set pin [$bank findITerm clk]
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
  set feed [[$nearest findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} "[$bank getName]_clock" _ name
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, on the side of the bank that faces the channel
  set box [$bank getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - [dbu 3.0]}]
  } else {
    set x [expr {[$box xMax] + [dbu 3.0]}]
  }
  $buffer setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [dbu 1.0])}]
  $buffer setPlacementStatus PLACED
  puts "clock tree: [$bank getName] on [$feed getName], beside [$nearest getName] [format %.1f [microns $distance]] um away"
}
global_connect
detailed_placement

# the port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# bank clock arrivals against the registers' mean, midway between early and late
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  foreach bank $banks {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins [$bank getName]/clk]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts [format "clock tree: %s %s at %.1f ps, registers' mean %.1f ps" $scene [$bank getName] [expr {($early + $late) / 2}] $mean]
  }
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

puts [format "summary cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slow and fast corners" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage cts
