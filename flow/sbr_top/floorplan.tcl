source flow/common/setup.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design sbr_top
read_constraints

# scan flops before the floorplan, since they are a quarter larger than plain flops
scan_swap $scan_unswapped

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "floorplan: no master $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# die from the partition's outline: the west region, four partitions with
# their channels and the east region across, the two strips and a partition up
set partition_names [lsort -dictionary [lmap inst [instances_of $partition_master] { $inst getName }]]
if {$partition_names ne $partitions} {
  error "floorplan: partitions $partition_names, expected $partitions"
}
lassign [master_size $partition_master] partition_width partition_height
set partition_step [expr {$partition_grid_x * floor(($partition_width + $channel) / $partition_grid_x)}]
set die_width [snap [expr {$west_region + 3 * $partition_step + $partition_width + $east_region}] 0.054]
set die_height [snap [expr {$partition_height + 2 * $strip}] 0.27]
set core_right [expr {$core_margin + 0.054 * floor(($die_width - 2 * $core_margin) / 0.054)}]
set core_top [expr {$core_margin + 0.27 * floor(($die_height - 2 * $core_margin) / 0.27)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, partitions [format %.3f $partition_width] x [format %.3f $partition_height] um, channels [format %.3f [expr {$partition_step - $partition_width}]] um"

# partitions in a row in the middle band, u_layer0 in the west
set partition_bottom [snap [expr {($die_height - $partition_height) / 2}] $partition_grid_y]
set partition_left [snap $west_region $partition_grid_x]
set index 0
foreach name $partitions {
  set x [expr {$partition_left + $index * $partition_step}]
  place_macro -macro_name $name -location [list $x $partition_bottom] -orientation R0 -exact
  [[design_block] findInst $name] setPlacementStatus FIRM
  dict set partition_box $name [list $x $partition_bottom [expr {$x + $partition_width}] [expr {$partition_bottom + $partition_height}]]
  incr index
}

# The three tables stand in a column at the east side of the west region, pins
# west towards the ingress pipeline and their backs to u_layer0.
set tables [concat \
  [lsort -dictionary [lmap inst [instances_of fakeram_256x128] { $inst getName }]] \
  [lmap inst [instances_of fakeram_256x64] { $inst getName }]]
if {[llength $tables] != 3} {
  error "floorplan: [llength $tables] tables, expected 3"
}
set stack_height [expr {2 * $table_gap}]
foreach name $tables {
  set stack_height [expr {$stack_height + [microns [[[[design_block] findInst $name] getMaster] getHeight]]}]
}
# Their pins are M4 stubs, which the router reaches only along M4 tracks, so
# each table stands on a multiple of the 48 nm M4 pitch.
set table_right [expr {$partition_left - $table_to_partition}]
set y [snap [expr {($die_height + $stack_height) / 2}] $m4_pitch]
foreach name $tables {
  lassign [master_size [[[[design_block] findInst $name] getMaster] getName]] width height
  set y [snap [expr {$y - $height}] $m4_pitch]
  place_macro -macro_name $name -location [list [snap [expr {$table_right - $width}] 0.054] $y] -orientation R0 -exact
  [[design_block] findInst $name] setPlacementStatus FIRM
  set y [snap [expr {$y - $table_gap}] $m4_pitch]
}

# rows stop short of the macros by the halo, taps and end caps in every row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pass-through pins stand over the crossing partition, bit i of ul_in_
# straight above bit i of ul_out_, so the bus crosses on M7 in straight wires.
set crossing [concat ul_in_valid [lmap bit [lsort -integer [lmap port [get_ports ul_in_data*] { scan [get_name $port] {ul_in_data[%d]} }]] { format {ul_in_data[%d]} $bit }]]
lassign [dict get $partition_box $crossing_partition] crossing_left _ crossing_right _
set first [expr {($crossing_left + $crossing_right - ([llength $crossing] - 1) * $crossing_pitch) / 2}]
set first [expr {0.012 + [snap [expr {$first - 0.012}] 0.048]}]
set index 0
foreach name $crossing {
  set x [expr {$first + $index * $crossing_pitch}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name [string map {ul_in_ ul_out_} $name] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  incr index
}

# ingress west, readout east, clocks at the south mouth of the channel west of
# the crossing partition, control, TAP, reset and test pins south of the west half
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set clock_x [expr {$crossing_left - ($partition_step - $partition_width) / 2}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
set_io_pin_constraint -pin_names [port_names $clock_pins] -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$core_margin-[expr {$clock_x - 4}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance $pin_spacing

# The first pass-through stage stands in a band of the north strip under the
# ul_in_ pins, the second in a band of the south strip over the ul_out_ pins.
proc fence {name box patterns {type EXCLUSIVE}} {
  set block [design_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[name_matches [$inst getName] $patterns]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "floorplan: no cells for region $name"
  }
  puts "floorplan: $count cells in region $name"
}
fence uplink_stage1 [list $crossing_left [expr {$core_top - $crossing_depth}] $crossing_right $core_top] {u_ul_stage1.*}
fence uplink_stage2 [list $crossing_left $core_margin $crossing_right [expr {$core_margin + $crossing_depth}]] {u_ul_stage2.*}

# The pin-side skid buffer of each readout port stands in the east region
# beside the ifft pins, whose places then follow it along the edge. Left to
# the placer, a port's output registers can spread into a channel between
# partitions, and then their gated clock branch comes late and the load
# enable that ifftN_ready drives crosses the die and back. The placer keeps
# every other cell out of the region, so the skid buffers' muxes and clock
# gates stand along its west edge. The clock tree step takes the region
# away (cts.tcl).
set east_left [expr {[lindex [dict get $partition_box [lindex $partitions end]] 2] + $macro_halo}]
fence readout_pins [list $east_left $core_margin $core_right $core_top] {u_readout*.u_skid_pin.*} INCLUSIVE

save_stage floorplan
