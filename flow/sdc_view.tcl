# SDC view of one mode at one corner

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(FLOW_CORNER)

# Read the parasitics before the constraints, so that each budget's reference register is chosen on the routed clock tree.
foreach file [corner_liberty $corner] {
  read_liberty $file
}
puts "views: reading $final_dir/$final_stage.odb at $corner"
read_db $final_dir/$final_stage.odb
read_spef $final_dir/$final_stage.$corner.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write every constraint out in plain commands, so that the view reads without the budget procedures.
write_sdc -digits 4 $::env(FLOW_SDC_VIEW)
puts "views: wrote $::env(FLOW_SDC_VIEW)"
