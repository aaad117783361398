# floorplan
set utilization 0.52
set aspect_ratio 1.3
set core_margin 1.08
set bank_master fakeram_256x128
set bank_columns 4
set bank_halo 2.0
# clock trunk buffers this close to a bank stay low-threshold
set bank_clearance 8.0
set north_band_share 0.6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set north_pins {prb_*}
set south_pins {ifft_* bist_* cfg_* clk rst_n test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set min_routing_layer M2
set max_routing_layer M6

# power grid
set grid_layers {M1 M2 M5 M6}
set grid_pin_layer M6

# placement
set place_density 0.62

# scan
set scan_chains 8
set scan_max_length 1200
set scan_balance 0.05
set scan_unswapped {*.release_q*}
set sync_first_stages {*.release_q?0?* *.stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R
