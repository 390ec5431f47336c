# Routing

source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
open_corners cts $timing_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally without -allow_congestion, so that any overflow stops the flow before detailed routing.
global_route -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_corners route global

# Stop before detailed routing while setup is missed by more than the repair at global route can recover.
lassign [corner_slack [lindex $timing_corners 0]] wns
if {$wns < $route_wns_floor} {
  error "setup misses by [format %.1f [expr {-$wns}]] ps at global route, beyond the $route_wns_floor ps floor for detailed routing"
}

# repair on global routes
# Repair slew with a margin first, because placement estimates had left the top of the scan_en tree within its
# limit where sign-off's extracted wires put it 3% over.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap

# Clone again any register that repair on global routes left over the fan-out limit.
clone_registers $max_flop_fanout
separate_net_names
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route repaired

# detailed route
detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1
set drc_count [router_violations $build_dir/route.drc.rpt]
puts "route: router violations $drc_count"

# antennas
set antenna_count [check_antennas -report_file $build_dir/route.antenna.rpt]
puts "route: antenna violations $antenna_count"

# fill every row, taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save before extraction, because extract_parasitics drops the router's patches from the database.
save_stage route

# extraction, one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $timing_corners {
  write_spef $build_dir/route.$corner.spef
  read_spef -corner $corner $build_dir/route.$corner.spef
}

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and the supply analysis stops on that.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

report_corners route
report_clocks route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/route.paths.rpt
