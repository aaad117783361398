source flow/common/corners.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints

global_connect
check_placement

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v
write_sdc $results/final.sdc

# sign-off's extraction of the final DEF, with the cuts' resistance
set ::env(EXTRACT_DEF) $results/final.def
set ::env(EXTRACT_SPEF) $results/final.spef
puts [exec openroad -no_init -exit flow/common/extract.tcl 2>@1]
read_spef $results/final.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "summary final: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slow and fast corners" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
