source flow/common/corners.tcl
source flow/common/clock_leaves.tcl
source flow/common/clock_balance.tcl
source $::env(LAYOUT_HOOKS)

# the routed database with parasitics extracted as sign-off extracts them
read_db $results/route.odb
read_spef -corner slow $results/route.spef
read_spef -corner fast $results/route.spef
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

proc report_balance {stage} {
  foreach scene {slow fast} {
    set offsets [port_register_offsets clk $scene]
    puts [format "%s: clk port registers %.1f to %.1f ps from the mean, ctl_clk %.1f ps ahead of clk, at %s" $stage \
      [lindex $offsets end 1] [lindex $offsets 0 1] [clock_gap $scene] $scene]
    foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
      lassign $entry pin offset
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      puts [format "%s: %s %.1f ps at %s, clocked by %s" $stage [get_full_name $pin] $offset $scene [get_full_name $driver]]
    }
    set mean [mean_clock_arrival clk $scene]
    foreach block [partition_instances $::partition_master] {
      puts [format "%s: %s registers %.1f ps from the top's mean, at %s" $stage [$block getName] \
        [block_offset $block clk $scene $mean] $scene]
    }
  }
  puts [format "%s: worst clock-pin transition %.1f ps at slow" $stage [clock_slew [all_registers -clock_pins]]]
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_balance "eco before"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

remove_fillers
global_route -start_incremental

# an input whose net reaches logic with no buffer, where repair has taken
# the port's buffer out, gets one again at its pin
set port_buffer BUFx4_ASAP7_75t_L
foreach bterm [[design_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] -buffer_name input -net_name input
  puts "eco: buffer at [$bterm getName]"
}

# every clock cell chosen here is bounded by its transition at SS, and
# the balance is judged at SS and FF
set late_settings [list $late_register_tolerance $late_register_buffers $clock_gate_sizes $eco_setup_floor \
  $late_register_limit $clock_eco_max_slew $clock_balance_limit]
speed_late_registers clk slow {*}$late_settings
delay_early_registers clk slow $port_register_tolerance $clock_delay_cells $clock_eco_max_slew
balance_partition_pins $partition_master clk $partition_balance_tolerance $clock_balance_buffer $clock_balance_sizes $clock_eco_max_slew
balance_control_clock $clock_balance_buffer $clock_balance_sizes $clock_eco_max_slew
# the delay cells and the balance move the mean: the late side once more
speed_late_registers clk slow {*}$late_settings
read_constraints

# slew, capacitance and fanout on sign-off's extraction: a long net that
# the global routes priced too low gets its buffers here
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
# setup at the slow corner on sign-off's extraction: cells sized or
# buffered, no buffer taken out, no cell moved, the clock tree left as it
# is; then hold again where sizing took it
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
report_balance "eco after"

global_route -end_incremental -verbose -congestion_report_file $results/reports/eco_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set channel [open $results/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by the router"
puts "antennas: [check_antennas -report_file $results/reports/eco_antennas.rpt] nets over the rules"

save_stage eco
