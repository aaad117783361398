source flow/common/setup.tcl

read_db $results/floorplan.odb
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under every row, M5 straps across the rows and over the
# banks, M6 straps on top as the block's supply pins. The top feeds the
# partition over all of M6, so the drop inside it is from M6 to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stay 0.2 um and more from the banks' pin edges. A strap that
# reached 64 nm past a bank's edge put a via on the bank's supply bar 39 nm
# from the end of a pin's wire, under the kit's 40 nm (M4.S.2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.8
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the banks' supply pins are M4 bars across their width, joined from the M5 straps above
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
