# Port timing of the block and of its view

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(FLOW_CORNER)
set task $::env(VIEW_TIMING_TASK)

# Print each port's clock, setup and hold slack in ps, and the clock reconvergence credit of each worst path.
proc report_ports {} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port [lsort -command compare_names $ports] {
    set direction [get_property $port direction]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set clock none
    set figures {}
    foreach side {max min} {
      set ends [sta::find_timing_paths $where $port -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        lappend figures INF 0
        continue
      }
      set end [lindex $ends 0]
      if {[$end target_clk] ne "NULL"} {
        set clock [get_name [$end target_clk]]
      }
      lappend figures [format %.3f [sta::time_sta_ui [$end slack]]] [format %.3f [sta::time_sta_ui [$end check_crpr]]]
    }
    puts "port [get_full_name $port] $direction $clock [join $figures]"
  }
  puts "view timing: [llength $ports] ports reported"
}

proc compare_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

# Rising-edge arrival of a clock at a pin, as {early late}
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

if {$task eq "flat"} {
  # read the routed block at this corner alone
  puts "view timing: flat block $final_dir/$final_stage.odb at $corner"
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
  read_db $final_dir/$final_stage.odb
  read_spef $final_dir/$final_stage.$corner.spef

  # Read the parasitics before the constraints, as sign-off does, so that the reference pins are chosen on routed wires.
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # print each clock's reference pin
  foreach clock {clk pclk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    puts "reference $clock [get_full_name $pin] [rising_arrival $pin $clock]"
  }

  # Print the early insertion delay behind each port that a bound without clock latency times. Count it from the clock
  # port after its driving cell, as the view's arcs do, and read that cell's delay off a hold path out of the register.
  foreach port [all_inputs -no_clocks] {
    foreach end [sta::find_timing_paths -from $port -path_delay max -group_path_count 10 -endpoint_path_count 1] {
      if {![$end is_path_delay] || [$end target_clk] eq "NULL"} continue
      set register [[[$end vertex] pin] instance]
      set clock_pin [$register find_pin CLK]
      if {$clock_pin in {NULL ""}} continue
      set clock [get_name [$end target_clk]]
      with_output_to_variable text {report_checks -from $register -path_delay min -format full_clock_expanded -digits 3}
      if {![regexp "(\[-0-9.\]+) \\^ $clock \\(in\\)" $text -> driver]} {
        error "no launch from the $clock port in the hold path out of [get_full_name $register]"
      }
      set insertion [expr {[lindex [rising_arrival $clock_pin $clock] 0] - $driver}]
      puts [format "bound %s %s %.3f %s" [get_full_name $port] $clock $insertion [get_full_name $clock_pin]]
      break
    }
  }

  report_ports
  puts "view timing: done"
  exit 0
}

# read the kit at this corner, the abstract and the view
set view $::env(VIEW_TIMING_LIB)
puts "view timing: view $view at $corner"
read_lef $tech_lef
read_lef $::env(VIEW_TIMING_ABSTRACT)
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_liberty $view
set cells [get_lib_cells -quiet */fowey_asu]
if {[llength $cells] != 1} {
  error "$view holds [llength $cells] cells named fowey_asu"
}

# write a wrapper with one port for each port of the view
set buses [dict create]
foreach pin [get_lib_pins -of_objects $cells] {
  set name [get_property $pin name]
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $width} {
    dict set buses $name [list [get_property $pin direction] $width]
  }
}
set wrapper $::env(VIEW_TIMING_WRAPPER)
set file [open $wrapper w]
puts $file "module fowey_asu_wrapper ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  $direction $range$name;"
}
puts $file "  fowey_asu u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design fowey_asu_wrapper
puts "view timing: wrapper of [dict size $buses] ports in $wrapper"

# Shift the port delays by the flat block's reference arrival, because there the budgets count from a register's clock pin.
# Inputs take the late arrival for -max and the early one for -min, outputs the opposite, as the flat timer applies them.
set reference [dict create]
foreach {clock early late} $::env(VIEW_TIMING_REFERENCE) {
  dict set reference $clock [dict create early $early late $late]
  puts "view timing: $clock budgets from $early ps early and $late ps late"
}
proc shift_delay {command sign args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set value [lindex $args end-1]
  set sides [lmap side {-max -min} {if {$side in $args} {set side} else continue}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set words [lmap word [lrange $args 0 end-2] {if {$word in {-max -min}} continue; set word}]
  foreach side $sides {
    set late [expr {($side eq "-max") == ($sign > 0)}]
    set shift [dict get $::reference $clock [expr {$late ? "late" : "early"}]]
    ::sdc_$command {*}$words $side [expr {$value + $sign * $shift}] [lindex $args end]
  }
}
rename ::set_input_delay ::sdc_set_input_delay
rename ::set_output_delay ::sdc_set_output_delay
proc ::set_input_delay {args} { shift_delay set_input_delay 1 {*}$args }
proc ::set_output_delay {args} { shift_delay set_output_delay -1 {*}$args }

# Shorten each bound without clock latency by the insertion delay behind it, which the view's setup arcs contain.
set bounds [dict create {*}$::env(VIEW_TIMING_BOUNDS)]
dict for {port insertion} $bounds {
  puts "view timing: bound from $port shortened by $insertion ps"
}
rename ::set_max_delay ::sdc_set_max_delay
proc ::set_max_delay {args} {
  set at [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $at >= 0} {
    set names [lmap object [lindex $args $at+1] {get_full_name $object}]
    if {[llength $names] == 1 && [dict exists $::bounds $names]} {
      lset args 0 [expr {[lindex $args 0] - [dict get $::bounds $names]}]
    }
  }
  ::sdc_set_max_delay {*}$args
}

read_constraints

# Propagate the clocks, because with ideal ones the timer sets the view's clock pin the view's shortest insertion delay
# ahead of the edge, which puts every register of the block on the edge.
set_propagated_clock [all_clocks]

report_ports
puts "view timing: done"
