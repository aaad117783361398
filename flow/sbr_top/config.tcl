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

# power grid
set bump_pitch 50.0
set upper_strap_width 1.6
set crossing_strap_width 0.544
set crossing_strap_pitch 10.8

# placement and repair
set place_density 0.55
set area_per_period 20
set wide_late_nets 1

# scan
set scan_unswapped {u_rst_*.release_q* u_tap.* u_rst_tap.*}
