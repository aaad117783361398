# clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# -max_slew is its aim on the register clock pins at the slow corner.
# balanced: the tree spends no skew on data paths (-no_timing), as where
# port registers must stay near the mean arrival
proc bounded_clock_tree {root buffers skew slew {balanced 0}} {
  set options {}
  if {$balanced} {
    lappend options -no_timing
  }
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $skew -max_slew $slew {*}$options
}

# the top's trees evened out on global routes, judged by skew alone, since
# the routes to the far registers come out longer than the tree's estimate
proc even_clock_trees {skew} {
  repair_clock_tree -judge_by skew -max_skew $skew
}

# repair in the top
# Setup repair on global routes keeps the next tracks free beside long late
# nets.
# laypnr's repairs also buffer nets over and into hardened blocks against
# crosstalk (RSZ-9972), which no sign-off check or limit asks for: T6 took
# 6,970 buffers for it on global routes. The setting is kept in the database.
proc timing_repair_settings {} {
  set_opt_config -wide_late_nets 1
  set_signoff_parts -noise_cures 0
}
