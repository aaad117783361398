# floorplan
set partition_master sbr_layer
set partitions {u_layer0 u_layer1 u_layer2 u_layer3}
set west_region 85.0
set channel 12.0
set east_region 24.0
set strip 51.5
set core_margin 1.08
set table_gap 6.0
set table_to_partition 4.0
set m4_pitch 0.048
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partitions go on a 0.432 um grid in x (8 sites and 9 M5 tracks), so their
# edge pins stay on the top's M5 tracks, and on a 2.16 um grid in y (8 rows).
set partition_grid_x 0.432
set partition_grid_y 2.16

# uplink pass-through: pins over one partition, stage flops in the strips
set crossing_partition u_layer2
set crossing_pitch 0.24
set crossing_depth 20.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# ten tracks apart, so the 540 readout pins spread over most of the east edge
set pin_spacing 0.48
set west_pins {cp_* up_*}
set east_pins {ifft*}
set clock_pins {clk ctl_clk}
set south_pins {s_axil_* tap_* rst_n ctl_rst_n tck trst_n test_mode scan_en scan_in* scan_out*}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M5

# fill, of every threshold in use, since a gap takes the implant of the
# cells beside it
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# power grid
set bump_pitch 50.0
set upper_strap_width 1.7
# a VSS and a VDD M9 strap every m9_pitch
set m9_pitch 5.5
# the partitions' M6 supply pins: a VSS and a VDD strap every 5.4 um
set partition_pin_pitch 5.4
# each bump's pad, half the pitch, along which sign-off takes its feed points
set bump_pad 25.0
set source_points 9
set crossing_strap_width 0.544
set crossing_strap_pitch 10.8

# placement; make's TOP_PLACE_DENSITY overrides the density for a trial layout
set place_density 0.55
if {[info exists ::env(TOP_PLACE_DENSITY)] && $::env(TOP_PLACE_DENSITY) ne ""} {
  set place_density $::env(TOP_PLACE_DENSITY)
}

# clock trees
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 20
set clock_max_slew 50
# the tree spends no skew on data paths, since every port register must
# stay within 30 ps of the mean arrival
set clock_balanced 1
set clock_gate_master ICGx4_ASAP7_75t_L
# The balance buffers at the ctl_clk root and ahead of the partitions' pins
# take the clk tree's threshold. LVT ones scale more from FF to SS than the
# tree, so a delay matched at SS left ctl_clk 29 ps early at FF.
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set clock_balance_tolerance 8
# After routing, on sign-off's extraction, the first balance buffer takes
# the size and threshold that fit best, and port registers more than the
# tolerance ahead of the mean get a delay cell.
set clock_balance_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set port_register_tolerance 15
# the inputs that the functional mode holds, whose registers are no port
# registers there
set balance_held_ports {test_mode scan_en tck trst_n}
# port registers more than this after the mean: the clock cells above them
# take another size where that narrows the window, buffers of these SLVT
# sizes (a leaf that drives one or two flops is faster on a small one) and
# gates of these sizes, while setup at the slow corner stays at least at
# the floor, for at most a set number of registers; repair follows
set late_register_tolerance 18
set late_register_limit 60
set late_register_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set eco_setup_floor 0
# a partition whose registers the top's tree clocks more than this ahead
# of the top's own gets buffers ahead of its clock pin
set partition_balance_tolerance 8
# the stronger buffers serve a delay cell that drives a whole leaf within
# the slew bound
set clock_delay_cells {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# the layout fails where the port registers, ctl_clk or a partition's
# registers end further than this from clk's mean arrival at the slow or
# the fast corner
set clock_balance_limit 22
# Every clock cell that the ECO adds or resizes keeps the transition at
# the clock pins below it under this at the slow corner. Sign-off's limit
# is 60 ps at the typical corner, and the kit's buffers switch 1.36 to 1.55
# times slower at SS than at TT, so 75 ps leaves about 5 ps.
set clock_eco_max_slew 75
set table_masters {fakeram_256x128 fakeram_256x64}
set setup_margin 10
# on global routes; the routed database's hold is repaired again on
# sign-off's extraction
set route_setup_margin 25
set route_hold_margin 5
# on the routed database with sign-off's extraction
set eco_hold_margin 3
# Sign-off read the input ports' paths 3 ps below the flow after routing
# again (T17: +25.0 against +28.1 ps), so setup is repaired to 34 ps.
set eco_setup_margin 34

# scan
set scan_unswapped {u_rst_*.release_q* u_tap.* u_rst_tap.*}
set scan_segments 8
set scan_max_length 1200
set scan_balance 0.05
set sync_first_stages {*.stage1* *.release_q?0?* u_rst_*.assert_q?0?*}
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_enable_leaf_size 24
set scan_enable_branching 8
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_R
