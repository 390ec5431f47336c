# Hand-off view timer session

source flow/settings.tcl

set task $::env(VIEWS_TASK)

# Print the ports of one Liberty view, each with the pins that its arcs start from.
if {$task eq "liberty"} {
  set file $::env(VIEWS_DIR)/fowey_asu_$::env(VIEWS_CORNER).lib
  puts "timer: reading $file"
  read_liberty $file
  set cells [get_lib_cells -quiet */fowey_asu]
  if {[llength $cells] != 1} {
    error "$file holds [llength $cells] cells named fowey_asu"
  }
  set related [dict create]
  foreach arc_set [[lindex $cells 0] timing_arc_sets] {
    dict lappend related [[$arc_set to] name] [[$arc_set from] name]
  }
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    set from {}
    if {[dict exists $related $name]} {
      set from [lsort -unique [dict get $related $name]]
    }
    puts "port $name [get_property $pin direction] [join $from ,]"
  }
  puts "timer: done"
  exit 0
}

# Read the timing netlist with the kit's views at the SDC view's corner.
set corner_tag [string toupper $::env(VIEWS_CORNER)]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty [string map [list _SS_ _${corner_tag}_] $file]
}
puts "timer: reading $::env(VIEWS_NETLIST)"
read_verilog $::env(VIEWS_NETLIST)
link_design fowey_asu

# Name each master with or without its Liberty cell.
set masters {}
foreach cell [get_cells *] {
  dict set masters [get_property $cell ref_name] 1
}
foreach master [lsort [dict keys $masters]] {
  puts "master $master [expr {[llength [get_lib_cells -quiet */$master]] ? "liberty" : "none"}]"
}

# Make every object query fail on no match, as a top team's strict read would.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::loose_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      puts "timer: unmatched COMMAND $args"
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Record the clock of every port delay.
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set clock none
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      set clock [get_name [lindex [get_clocks [lindex $args $at+1]] 0]]
    }
    foreach port [lindex $args end] {
      puts "delay [get_full_name $port] $clock"
    }
    ::plain_COMMAND {*}$args
  }]
}

# Refuse any file that the view sources, because the top has neither the budget procedures nor the project's files.
rename ::source ::plain_source
proc ::source {args} {
  puts "timer: sources [lindex $args end]"
  error "the SDC view sources [lindex $args end]"
}
set file $::env(VIEWS_SDC)
puts "timer: reading $file"
read_sdc $file

# Mark the ports that carry a timed path.
foreach port [get_ports *] {
  puts "slack [get_full_name $port] [get_property $port slack_max]"
}
puts "timer: done"
