# one mode's constraints for the level above, with the names resolved on the
# final netlist; port budgets count from the register nearest the mean clock
# arrival at SS, so the slow corner's parasitics are read first

source flow/common/setup.tcl

read_db $results/final.odb
set top $::env(VIEW_TOP)
read_spef $results/views/${top}_SS.spef
set ::clock_tree_built 1
read_constraints
write_sdc $results/views/${top}_$::env(SIGNOFF_MODE).sdc
