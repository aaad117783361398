source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

read_verilog $::env(NETLIST)
link_design sbr_layer
read_constraints

# scan flops before sizing, since they are a quarter larger than plain flops
scan_swap $scan_unswapped

# core from the netlist's area at the planned utilization and aspect
set cell_area 0.0
set bank_area 0.0
foreach inst [[design_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $bank_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_width * $aspect_ratio / (2 * $row_height))}]
puts "floorplan: cells [format %.0f $cell_area] um2, banks [format %.0f $bank_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# banks stand upright in four columns of two. Their pins are all on one long
# edge, so the west and east columns face inward and the middle columns stand
# back to back, and each of the two channels sees the pin edges of four banks.
set banks [lsort -dictionary [lmap inst [instances_of $bank_master] { $inst getName }]]
if {[llength $banks] != 2 * $bank_columns} {
  error "floorplan: [llength $banks] banks of $bank_master, expected [expr {2 * $bank_columns}]"
}
set bank_master_object [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_master_object getWidth]]
set bank_height [microns [$bank_master_object getHeight]]
set channel [expr {($core_width - 4 * $bank_width) / 2}]
set south_band [expr {$row_height * round(($core_height - 2 * $bank_height) * (1 - $north_band_share) / $row_height)}]
set stack_bottom [expr {$core_bottom + $south_band}]
puts "floorplan: channels [format %.2f $channel] um, south band [format %.2f $south_band] um, north band [format %.2f [expr {$core_height - $south_band - 2 * $bank_height}]] um"

# pins face east in R0's mirror (MY), west in R0
set column_x [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel}] \
  [expr {$core_right - $bank_width}]]
set column_orientation {MY R0 MY R0}
# bank pins are M4 stubs on a 48 nm pitch, which the router reaches only
# along M4 tracks, so each bank stands on a multiple of that pitch. The
# lowest pin lies 48 nm above the bank's edge, too near the M4 blockage of
# a bank abutting below it, so the two banks of a column stand 10 tracks apart.
set m4_pitch 0.048
set stack_gap [expr {10 * $m4_pitch}]
set index 0
foreach name $banks {
  set column [expr {$index / 2}]
  set y [expr {$m4_pitch * round(($stack_bottom + ($index % 2) * ($bank_height + $stack_gap)) / $m4_pitch)}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orientation $column] -exact
  [[design_block] findInst $name] setPlacementStatus FIRM
  incr index
}

# rows stop short of the banks by the halo, taps and end caps in every row
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# feed pins north, the rest south
place_pins_north_south $north_pins $south_pins $pin_layer_horizontal $pin_layer_vertical

save_stage floorplan
