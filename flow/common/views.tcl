# one corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The constraints are read without their driving
# cells, which the model would otherwise count into every arc.

source flow/common/setup.tcl

read_db $results/$::env(VIEW_STAGE).odb
set ::sdc_drivers 0
read_constraints
estimate_parasitics -placement

set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)
file mkdir $results/views
write_timing_model -library_name ${top}_$corner -cell_name $top $results/views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $results/views/$top.lef
  write_verilog $results/views/$top.v
}
