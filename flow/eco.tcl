# Routed ECO

source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
open_corners route $timing_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/route.$corner.spef
}
report_corners eco start

# setup and hold within their margins after routing
set setup_misses 0
set hold_misses 0
set hold_target 0
foreach corner $timing_corners {
  lassign [corner_slack $corner] wns tns hold
  if {$wns < $setup_margin} {
    set setup_misses 1
  }
  set margin [dict get $eco_hold_margins $corner]
  if {$hold < $margin} {
    set hold_misses 1
    set hold_target [expr {max($hold_target, $margin)}]
  }
}

if {!$setup_misses && !$hold_misses} {
  puts "eco: nothing to repair"
} else {
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental

  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap
    clone_registers $max_flop_fanout
    separate_net_names
  }
  if {$hold_misses} {
    repair_hold $hold_target
  }
  detailed_placement
  check_placement -verbose

  # Reroute every net whose pins changed or moved, because the router keeps the old wires of the others.
  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets to reroute"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco.drc.rpt -verbose 1
  puts "eco: router violations [router_violations $build_dir/eco.drc.rpt]"
  puts "eco: antenna violations [check_antennas -report_file $build_dir/eco.antenna.rpt]"

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# Save before extraction, because extract_parasitics drops the router's patches from the database.
save_stage eco
write_verilog $build_dir/eco.v

# Extract once and write the result for every corner, because the platform has one set of rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner [dict keys $corner_tags] {
  write_spef $build_dir/eco.$corner.spef
}
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/eco.$corner.spef
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

report_corners eco
report_clocks eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/eco.paths.rpt
