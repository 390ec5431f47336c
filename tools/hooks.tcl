# Layout tool hooks

# build the register trees with bounded skew and slew
# The layout tool's tree builder takes its own -max_skew and -max_slew, and
# without them it spends skew on timing.
proc build_clock_tree {buffers root_buffer max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_skew $max_skew -max_slew $max_slew
}

# check one region against the router's rules
# The router's checker takes the region and the report as options of its own.
proc check_router_rules {report box} {
  drt::check_drc -output_file $report -box $box
}
