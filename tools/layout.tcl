# clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# -max_slew is its aim on the register clock pins at the slow corner.
proc bounded_clock_tree {root buffers skew slew} {
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $skew -max_slew $slew
}

# repair in the top
# The top has room to spare, so repair may pay 20% of area for 1% of period,
# and setup repair on global routes keeps the next tracks free beside long
# late nets.
proc timing_repair_settings {} {
  set_opt_config -area_per_period 20 -wide_late_nets 1
}
