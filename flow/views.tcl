# Hand-off views

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)

# Load one corner alone, because with several the fast view takes the slow corner's clock-to-output and hides hold misses at the top.
foreach file [corner_liberty $corner] {
  read_liberty $file
}
puts "views: reading $final_dir/$final_stage.odb at $corner"
read_db $final_dir/$final_stage.odb
read_spef $final_dir/$final_stage.$corner.spef

# The SDC copy has no set_driving_cell, so that no model writer can count the port's driver into every arc.
# This layout tool's writer gives the same view with the drivers kept.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# timing view of this corner
write_timing_model -library_name ${view_library}_$corner $views_dir/fowey_asu_$corner.lib
puts "views: wrote fowey_asu_$corner.lib"

# abstract and netlists, once
if {$corner eq [lindex $timing_corners 0]} {
  # Block every layer in use over the L alone, so that the notch stays free for the neighbour.
  write_abstract_lef -bloat_occupied_layers $views_dir/fowey_asu.lef
  obstruct_outline $views_dir/fowey_asu.lef

  # Leave fill and taps out of the timing netlist, because a top timer has no Liberty for them.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views_dir/fowey_asu.v
  write_verilog -include_pwr_gnd $views_dir/fowey_asu_physical.v
  puts "views: wrote fowey_asu.lef, fowey_asu.v without [llength $physical] physical-only masters, fowey_asu_physical.v"
}
