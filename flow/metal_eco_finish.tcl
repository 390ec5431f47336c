# Metal-only ECO, database and views

source flow/settings.tcl
source $::env(FLOW_HOOKS)
source flow/lib.tcl

set eco_dir $final_dir

# the spliced layout, with a timing corner for each name
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $eco_dir/spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# wiring and rules as the router sees them
puts "metal eco: wiring faults [check_routed_wiring $eco_dir/metal_eco.drc.rpt]"
puts "metal eco: router violations [router_violations $eco_dir/metal_eco.drc.rpt]"
puts "metal eco: antenna violations [check_antennas -report_file $eco_dir/metal_eco.antenna.rpt]"
check_placement -verbose

# Save before extraction, because extract_parasitics drops the router's patches from the database.
write_db $eco_dir/metal_eco.odb
write_def $eco_dir/metal_eco.def
write_verilog $eco_dir/metal_eco.v

# extraction, one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner [dict keys $corner_tags] {
  write_spef $eco_dir/metal_eco.$corner.spef
}
foreach corner $timing_corners {
  read_spef -corner $corner $eco_dir/metal_eco.$corner.spef
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set build_dir $eco_dir
report_corners metal_eco
report_clocks metal_eco

# the patch's paths at each corner
set patch_pins {}
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ![string match spare_* [$clock getName]]} {
      lappend patch_pins [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI]
    }
  }
}
foreach name {u_regs.apb_prdata\[6\]$_SDFF_PP0_ u_regs.apb_prdata\[8\]$_SDFF_PP0_ u_regs.apb_prdata\[9\]$_SDFF_PP0_} {
  lappend patch_pins [get_pins $name/D]
}
set report $eco_dir/metal_eco.paths.rpt
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -to $patch_pins -group_path_count 10 -format full_clock_expanded >> $report
  report_checks -corner $corner -path_delay min -to $patch_pins -group_path_count 10 -format full_clock_expanded >> $report
  foreach delay {max min} {
    set worst [get_property [lindex [find_timing_paths -corner $corner -path_delay $delay -to $patch_pins -sort_by_slack] 0] slack]
    puts [format "metal eco: patch paths %s %s slack_ps %.1f" $corner $delay $worst]
  }
}
