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

# route the nets that are not held as special wiring, for the metal-only ECO
# The router's own options keep it from moving wires for timing and let it cure
# antennas by bridging on an upper layer, so that only the patch's nets change.
proc route_patch_nets {report} {
  detailed_route -output_drc $report -no_timing -bridge_antennas -verbose 1
}

# check the finished wiring without routing: open or dangling wires, then the router's rules
# Both are the router's own checks; the first returns the count of wiring faults.
proc check_routed_wiring {report} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $report -verbose 0
  return $faults
}
