# Clock tree

source flow/settings.tcl
source flow/lib.tcl

open_corners detail_place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# net names apart from instance names
puts "cts: [separate_net_names] nets renamed apart from instances of the same name"

# Buffer every port that switches in either mode, because sign-off wants a cell between each port and its logic.
# Free the scan controls first, or the scan outputs, constant in the functional SDC, get no buffer; the SDC sets them again after the tree.
unset_case_analysis [get_ports $scan_controls]
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Estimate clock wires on M5, because the platform's default of 51 ohm/um is that of the lower layers and overstates the tree's delay.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the SRAM clock pins off the root, because the tree builder would give the macros a tree of their own, clocked well ahead of the registers that they talk to.
set macro_clocks [detach_macro_clocks]
puts "cts: [llength $macro_clocks] macro clock pins detached"

# register trees of clk and pclk
source $::env(FLOW_HOOKS)
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew
report_cts -out_file $build_dir/cts.tree.rpt

# hang the SRAMs on the register tree
attach_macro_clocks $macro_clocks
detailed_placement
check_placement -verbose

# Read the SDC again, because the port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners cts tree

# Stitch the chains again in clock tree order at FF, where hold binds, because the leaves are known only now.
restitch_scan_chains [lindex $timing_corners end] $build_dir/scan_chains.txt
detailed_placement
estimate_parasitics -placement
report_corners cts restitched

# setup at SS, as in placement
check_constrained_after_tree
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap

# Clone again any register that setup repair left over the fan-out limit, on the same leaf and behind the same SI copy buffer.
clone_registers $max_flop_fanout
separate_net_names
detailed_placement

# hold at SS and FF
repair_hold $hold_margin
detailed_placement
check_placement -verbose

report_corners cts
report_clocks cts
report_stage cts
save_stage cts
