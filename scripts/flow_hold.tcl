# Flow hold slack by endpoint

source flow/settings.tcl
source flow/lib.tcl

# the final layout, or the stage FLOW_STAGE of the build folder
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
  set folder $build_dir
} else {
  set stage $final_stage
  set folder $final_dir
}
set output $::env(FLOW_HOLD_TABLE)

proc fail {message} {
  puts "flow hold: FAIL $message"
  exit 1
}

# open the routed database as the ECO stage does, every corner with its own extraction
set ::clock_tree_built 1
puts "flow hold: reading $folder/$stage.odb with $sdc_file"
open_corners $stage $timing_corners $folder
set_propagated_clock [all_clocks]
if {[file exists $folder/$stage.[lindex $timing_corners 0].spef]} {
  foreach corner $timing_corners {
    read_spef -corner $corner $folder/$stage.$corner.spef
  }
} else {
  puts "flow hold: no extraction of $stage, wires estimated from placement"
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# worst hold path to every endpoint, corner by corner
set handle [open $output w]
puts $handle [join {corner endpoint slack_ps startpoint endpoint_cell} \t]
foreach corner $timing_corners {
  set ends [find_timing_paths -path_delay min -scene $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  puts "flow hold: $corner [llength $ends] endpoints"
  if {[llength $ends] == 0} {
    fail "no hold paths at $corner"
  }
  set worst [dict create]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
    set cell port
    if {![get_property $pin is_port]} {
      set cell [get_property [$pin instance] ref_name]
    }
    dict set worst $name [list $slack [get_full_name [get_property $end startpoint]] $cell]
  }
  dict for {name item} $worst {
    lassign $item slack start cell
    puts $handle [join [list $corner $name [format %.3f $slack] $start $cell] \t]
  }
  puts "flow hold: $corner worst [format %.1f [tcl::mathfunc::min {*}[lmap {name item} $worst {lindex $item 0}]]] ps over [dict size $worst] endpoints"
}
close $handle
puts "flow hold: written to $output"
