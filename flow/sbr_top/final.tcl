source flow/common/corners.tcl

read_db $results/eco.odb
set ::clock_tree_built 1
read_constraints

global_connect
check_placement

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog $results/final.v
