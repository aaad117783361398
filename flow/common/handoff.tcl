# views of a routed level for the level above, one corner a session: with
# several corners loaded, every timing view would get the slow corner's clock
# to output. The constraints are read without their driving cells, which the
# timing model would otherwise count into every arc.

source flow/common/setup.tcl

read_db $results/final.odb
set ::sdc_drivers 0
set ::clock_tree_built 1
read_constraints

# the kit has one set of extraction rules, so each corner's parasitics come
# from the same extraction
set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc $views/$top.sdc
}
