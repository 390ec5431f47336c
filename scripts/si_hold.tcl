# Scan SI hold at FF

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF_FF)
set output $::env(SI_HOLD_TABLE)
set hold_corner [lindex $timing_corners end]

proc fail {message} {
  puts "si hold: FAIL $message"
  exit 1
}

# open the database at the fast corner alone
set ::clock_tree_built 1
define_corners $hold_corner
foreach file [corner_liberty $hold_corner] {
  read_liberty -corner $hold_corner $file
}
puts "si hold: reading $database"
read_db $database
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner $hold_corner $spef

# Walk up from a register clock pin to its leaf net, the net above the leaf driver and the nearest clock gate.
proc tree_place {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return [list "" "" ""]
  }
  set parent ""
  set gate ""
  set net $leaf
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {$gate eq ""} {
        set gate "port:[lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]"
      }
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$parent eq "" && $net ne "NULL"} {
      set parent [$net getName]
    }
  }
  return [list [$leaf getName] $parent $gate]
}

proc split_pin {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> inst port]} {
    return [list $inst $port]
  }
  return [list $name ""]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# scan flop SI pins
set pins {}
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend pins [$inst getName]
  }
}
puts "si hold: [llength $pins] scan flops"
if {[llength $pins] == 0} {
  fail "no scan flops in $database"
}

set handle [open $output w]
puts $handle [join {endpoint cell startpoint hop first_clock slack_ps launch_clock_ps capture_clock_ps crpr_ps clock_to_q_ps \
  hold_buffer_ps hold_buffers rest_ps hold_time_ps uncertainty_ps shortfall_ps} \t]
set done 0
set untimed 0
foreach name $pins {
  incr done
  if {$done % 1000 == 0} {
    puts "si hold: $done of [llength $pins] pins"
  }
  set inst [[block] findInst $name]
  set pin [get_pins -quiet "$name/SI"]
  if {$pin eq ""} {
    fail "no SI pin on $name"
  }
  set ends [find_timing_paths -path_delay min -to $pin]
  if {[llength $ends] == 0} {
    incr untimed
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set capture [ps [$end target_clk_arrival]]
  set crpr [expr {-[ps [$end check_crpr]]}]
  set hold_time [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set uncertainty [expr {$required - ($capture - $crpr + $hold_time)}]
  set arrival [ps [$end data_arrival_time]]

  # data path points, hold buffer arcs summed apart
  set points [get_property $end points]
  set start_name [get_full_name [get_property [lindex $points 0] pin]]
  set start_arrival [get_property [lindex $points 0] arrival]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point $points {
    lassign [split_pin [get_full_name [get_property $point pin]]] point_inst port
    set time [get_property $point arrival]
    if {$previous ne "" && [lindex $previous 0] eq $point_inst && [regexp {^hold[0-9]+$} $point_inst]} {
      set hold_delay [expr {$hold_delay + $time - [lindex $previous 1]}]
      incr hold_count
    }
    set previous [list $point_inst $time]
  }

  # launch side: a register, or a port with its input delay
  lassign [split_pin $start_name] launch_name launch_port
  set launch_inst [[block] findInst $launch_name]
  if {$launch_inst eq "NULL" || [$launch_inst findITerm CLK] eq "NULL"} {
    set hop input_port
    set launch ""
    set clock_to_q ""
    set rest [expr {$arrival - $start_arrival - $hold_delay}]
    set first ""
  } else {
    set clock_pin [get_pins "$launch_name/CLK"]
    set launch [expr {min([get_property $clock_pin arrival_min_rise], [get_property $clock_pin arrival_min_fall])}]
    set clock_to_q [expr {$start_arrival - $launch}]
    set rest [expr {$arrival - $start_arrival - $hold_delay}]

    lassign [tree_place $launch_inst] launch_leaf launch_parent launch_gate
    lassign [tree_place $inst] capture_leaf capture_parent capture_gate
    if {$launch_leaf eq $capture_leaf} {
      set hop same_leaf
    } elseif {$launch_parent eq $capture_parent} {
      set hop same_parent
    } elseif {$launch_gate eq $capture_gate} {
      set hop same_gate
    } else {
      set hop other_branch
    }
    set first [expr {$capture - $crpr > $launch ? "launch" : "capture"}]
  }
  set shortfall [expr {$slack - $hold_delay}]
  puts $handle [join [list [get_full_name $pin] [[$inst getMaster] getName] $start_name $hop $first \
    [format %.3f $slack] [expr {$launch eq "" ? "" : [format %.3f $launch]}] [format %.3f $capture] [format %.3f $crpr] \
    [expr {$clock_to_q eq "" ? "" : [format %.3f $clock_to_q]}] [format %.3f $hold_delay] $hold_count [format %.3f $rest] \
    [format %.3f $hold_time] [format %.3f $uncertainty] [format %.3f $shortfall]] \t]
}
close $handle
puts "si hold: [expr {[llength $pins] - $untimed}] timed SI pins, $untimed untimed, written to $output"
