# Detailed placement

source flow/settings.tcl
source flow/lib.tcl

open_stage clone
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# electrical repair, then legal rows
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup without gate cloning or pin swaps, which would add loads to the cloned registers again.
estimate_parasitics -placement
check_constrained
repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_pin_swap

# Clone again any register that repair left over the fan-out limit.
clone_registers $max_flop_fanout
detailed_placement
check_placement -verbose

report_stage detail_place
save_stage detail_place
write_verilog $build_dir/fowey_asu.v
