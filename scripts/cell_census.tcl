# Cell census by role

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_PROVED)
set spef $::env(CHECK_SPEF_FF)
set hold_corner [lindex $timing_corners end]

# Fail rather than guess when the database does not come from the synthesized netlist named here.
proc fail {message} {
  puts "census: FAIL $message"
  exit 1
}

# read the synthesized instances and their cells
puts "census: reading $netlist"
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell name]} {
    if {$cell eq "module"} continue
    if {[string index $name 0] eq "\\"} {
      set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synthesized $name $cell
  }
}
close $file
puts "census: [dict size $synthesized] synthesized instances"
if {[dict size $synthesized] == 0} {
  fail "no instances in $netlist"
}

# Map each flop to the scan flop that replaced it, so that the swap alone does not count as a resize.
set scan_twin [dict create]
foreach {plain scan} $scan_flop_masters {
  dict set scan_twin $plain $scan
}

# open the database at the fast corner alone, so that minimum arrivals are those of that corner
set ::clock_tree_built 1
define_corners $hold_corner
foreach file [corner_liberty $hold_corner] {
  read_liberty -corner $hold_corner $file
}
puts "census: reading $database"
read_db $database
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $hold_corner $spef

# roles, in the order of the table
set roles {
  synthesized    "synthesized logic, cell as synthesized"
  resized        "synthesized logic, resized or Vt-swapped"
  setup_buffer   "setup repair buffers (rebuffer, split)"
  slew_buffer    "slew and load repair buffers (load_slew, max_cap, max_length, wire)"
  tie_copy       "tie cells added by repair"
  hold           "hold buffers (hold)"
  clock          "clock tree buffers and inverters (clkbuf, clkinv, clkload)"
  macro_clock    "SRAM clock leaf copies (_clock)"
  port           "port buffers (input, output)"
  clone          "register clones (_clone)"
  scan_copy      "SI copy buffers of clones (_scan_copy)"
  scan_enable    "scan_en tree (scan_en_tree)"
  scan_out       "scan-out gates (scan_out_gate)"
  macro          "SRAM macros"
  tap            "taps and end caps"
  filler         "fillers and decaps"
  spare          "spare cells and their tie cells, unused (spare_)"
  spare_used     "spare cells that the ECO wired into the logic (spare_)"
  other          "anything else"
}
set count [dict create]
set area [dict create]
foreach {role label} $roles {
  dict set count $role 0
  dict set area $role 0.0
}
set hold_masters [dict create]
set others [dict create]
set found 0
set role_of [dict create]

# A net driven by a tie cell: the spares' own tie, or one that timing repair put in its place
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare is used once an output drives a pin, or an input (a flop's clock among them) comes from a net that no tie drives.
proc spare_used {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[$iterm isOutputSignal] && [sink_count $net] > 0} {
      return 1
    }
    if {[$iterm isInputSignal] && ![tied_net $net] && [[$iterm getMTerm] getName] ne "SE"} {
      return 1
    }
  }
  return 0
}

# name the role of every instance
set units [expr {double([[block] getDbUnitsPerMicron])}]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set role macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $cell]} {
    set role tap
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
    set role filler
  } elseif {[string match spare_* $name]} {
    set role [expr {[spare_used $inst] ? "spare_used" : "spare"}]
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set role hold
    dict incr hold_masters $cell
  } elseif {[regexp {^(clkbuf|clkinv|clkload)_} $name]} {
    set role clock
  } elseif {[string match *_clock $name] && [dict exists $synthesized [string range $name 0 end-6]]} {
    set role macro_clock
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set role port
  } elseif {[regexp {_clone[0-9]+$} $name]} {
    set role clone
  } elseif {[string match *_scan_copy $name]} {
    set role scan_copy
  } elseif {[string match scan_en_tree_* $name]} {
    set role scan_enable
  } elseif {[string match scan_out_gate_* $name]} {
    set role scan_out
  } elseif {[regexp {^(rebuffer|split)[0-9]+$} $name]} {
    set role setup_buffer
  } elseif {[regexp {^(load_slew|max_cap|max_length|wire)[0-9]+$} $name]} {
    set role slew_buffer
  } elseif {[dict exists $synthesized $name]} {
    incr found
    set original [dict get $synthesized $name]
    if {[dict exists $scan_twin $original]} {
      set original [dict get $scan_twin $original]
    }
    set role [expr {$cell eq $original ? "synthesized" : "resized"}]
  } elseif {[string match TIE* $cell]} {
    set role tie_copy
  } else {
    set role other
    regsub -all {[0-9]+} $name N family
    dict incr others $family
  }
  dict set role_of $name $role
  dict incr count $role
  dict set area $role [expr {[dict get $area $role] + [$master getWidth] * [$master getHeight] / $units / $units}]
}

# Stop when the names do not match, because every synthesized cell would then fall under another role.
if {$found < [dict size $synthesized] / 2} {
  fail "$found of [dict size $synthesized] synthesized instances found in $database"
}

# print the census
set total_count 0
set total_area 0.0
set logic_count 0
puts [format "census: %-70s %8s %10s" role cells area_um2]
foreach {role label} $roles {
  puts [format "census: %-70s %8d %10.1f" $label [dict get $count $role] [dict get $area $role]]
  incr total_count [dict get $count $role]
  set total_area [expr {$total_area + [dict get $area $role]}]
  if {$role ni {macro tap filler spare}} {
    incr logic_count [dict get $count $role]
  }
}
puts [format "census: %-70s %8d %10.1f" "all instances" $total_count $total_area]
puts "census: $logic_count logic cells, without macros, taps, fill and unused spares"
set placed_area [expr {$total_area - [dict get $area macro] - [dict get $area filler]}]
puts [format "census: cell area %.1f um2 with taps, %.1f um2 without the spares" $placed_area \
  [expr {$placed_area - [dict get $area spare] - [dict get $area spare_used]}]]
dict for {family number} $others {
  puts "census: other $family $number"
}
dict for {cell number} $hold_masters {
  puts "census: hold buffer cell $cell $number"
}

# Follow each hold buffer forward through further hold buffers to the pins that it protects.
proc is_hold {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc hold_loads {inst} {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_hold [$iterm getInst]]} {
      lappend pins {*}[hold_loads [$iterm getInst]]
    } else {
      lappend pins [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach port [$net getBTerms] {
    lappend pins [list port [$port getName] ""]
  }
  return $pins
}

proc sta_pin {item} {
  lassign $item kind object terminal
  if {$kind eq "port"} {
    return [get_ports $object]
  }
  return [get_pins "[$object getName]/$terminal"]
}

proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Class of a protected pin, from the worst fast path through it: SRAM input, path from an input port,
# scan SI, path between registers, output port, or untimed.
proc endpoint_class {pin} {
  set paths [find_timing_paths -path_delay min -through $pin]
  if {[llength $paths] == 0} {
    return [list untimed ""]
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $end is_port]} {
    return [list output_port $slack]
  }
  if {[[[[sta::sta_to_db_pin $end] getInst] getMaster] isBlock]} {
    return [list sram $slack]
  }
  if {[get_property $start is_port]} {
    return [list input_port $slack]
  }
  if {[string match */SI [get_full_name $end]]} {
    return [list scan_si $slack]
  }
  return [list register $slack]
}

set classes {
  sram        "SRAM input pins"
  input_port  "paths from input ports"
  scan_si     "scan SI pins (shift paths)"
  register    "other register-to-register paths"
  output_port "output ports"
  untimed     "untimed loads"
}
set class_priority [dict keys $classes]
foreach {class label} $classes {
  dict set buffers $class 0
  dict set buffer_area $class 0.0
  dict set endpoints $class {}
}

# classify from the first buffer of each chain
puts "census: tracing hold buffers at $hold_corner"
set roots 0
set hold_class_of [dict create]
foreach inst [[block] getInsts] {
  if {![is_hold $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
  incr roots
  set start [min_arrival [get_pins "[$inst getName]/A"]]

  # chain members, to charge each buffer to the worst class it serves
  set members [list $inst]
  for {set index 0} {$index < [llength $members]} {incr index} {
    set net [[[lindex $members $index] findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend members [$iterm getInst]
      }
    }
  }

  set chain_class ""
  foreach item [hold_loads $inst] {
    set pin [sta_pin $item]
    lassign [endpoint_class $pin] class slack
    set added [expr {[min_arrival $pin] - $start}]
    dict lappend endpoints $class [list $added $slack]
    if {$chain_class eq "" || [lsearch $class_priority $class] < [lsearch $class_priority $chain_class]} {
      set chain_class $class
    }
  }
  if {$chain_class eq ""} {
    set chain_class untimed
  }
  foreach member $members {
    dict set hold_class_of [$member getName] $chain_class
    dict incr buffers $chain_class
    set master [$member getMaster]
    dict set buffer_area $chain_class [expr {[dict get $buffer_area $chain_class] + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}
puts "census: $roots hold buffer chains"

# Write every instance with its role and, for hold buffers, the class it protects when CENSUS_ROLES names a file.
# A port buffer carries the port on its input or output net, so that the clock port buffers can be told apart.
if {[info exists ::env(CENSUS_ROLES)] && $::env(CENSUS_ROLES) ne ""} {
  set roles_file [open $::env(CENSUS_ROLES) w]
  puts $roles_file "instance\trole\thold_class\tcell\tport"
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set hold_class [expr {[dict exists $hold_class_of $name] ? [dict get $hold_class_of $name] : ""}]
    set port ""
    if {[dict get $role_of $name] eq "port"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
      }
    }
    puts $roles_file [join [list $name [dict get $role_of $name] $hold_class [[$inst getMaster] getName] $port] \t]
  }
  close $roles_file
  puts "census: roles written to $::env(CENSUS_ROLES)"
}

# Print the delay that the chain adds from the first buffer's input to the pin it protects, wires included,
# and the hold slack at the fast corner of the worst path through that pin, with the chain and without it.
puts [format "census: %-36s %7s %8s %6s %8s %8s %8s %9s %9s" class buffers area_um2 pins mean_ps max_ps slack_ps bare_mean bare_min]
foreach {class label} $classes {
  set list [dict get $endpoints $class]
  set number [llength $list]
  if {$number == 0 || $class eq "untimed"} {
    puts [format "census: %-36s %7d %8.1f %6d" $label [dict get $buffers $class] [dict get $buffer_area $class] $number]
    continue
  }
  set delays [lmap item $list {lindex $item 0}]
  set slacks [lmap item $list {lindex $item 1}]
  set bare [lmap item $list {expr {[lindex $item 1] - [lindex $item 0]}}]
  puts [format "census: %-36s %7d %8.1f %6d %8.1f %8.1f %8.1f %9.1f %9.1f" $label [dict get $buffers $class] \
    [dict get $buffer_area $class] $number [expr {[tcl::mathop::+ {*}$delays] / $number}] \
    [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$bare] / $number}] [tcl::mathfunc::min {*}$bare]]
}
puts "census: done"
