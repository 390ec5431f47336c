# Setup slack by path class

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set table $::env(CLASS_TABLE)
puts "timing classes: reading $database"
read_db $database
read_libraries

# Propagate the clocks once a tree is built, and read the SDC after, because the port budgets count from the mean
# arrival at the registers once the tree stands.
set ::clock_tree_built 0
foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
    set ::clock_tree_built 1
  }
}
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "timing classes: clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], parasitics $parasitics"

# Name the class of a path by its ends, most particular first.
proc instance_of {pin_name} {
  return [regsub {/[^/]+$} $pin_name {}]
}

proc master_of {pin_name} {
  set inst [[block] findInst [instance_of $pin_name]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc lane_of {name} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  return ""
}

proc path_class {start end} {
  set end_master [master_of $end]
  set start_master [master_of $start]
  if {[string match *overflow* $end]} {
    return "overflow event"
  }
  if {[string match */SI $end]} {
    return "scan inputs"
  }
  if {$start eq "res_ready"} {
    return "res_ready"
  }
  if {[string match fakeram* $end_master]} {
    return "SRAM inputs"
  }
  if {[string match fakeram* $start_master]} {
    return "SRAM reads"
  }
  if {[string match ICG* $end_master]} {
    return "clock-gate enables"
  }
  if {$end_master eq "" || $start_master eq ""} {
    return "ports"
  }
  foreach {stage pattern} $::lane_stages {
    if {[string match $pattern [instance_of $end]]} {
      set lane [lane_of $end]
      if {$lane eq ""} {
        set lane [lane_of $start]
      }
      return "lane $stage[expr {$lane eq {} ? {} : " lane$lane"}]"
    }
  }
  if {[string match u_scheduler.* $end]} {
    return "scheduler"
  }
  if {[string match u_delta.* $end]} {
    return "delta unit"
  }
  if {[string match *u_lane.s0_* $end]} {
    return "lane inputs"
  }
  if {[regexp {^(u_[a-z_]+)} $end -> unit]} {
    return "other $unit"
  }
  return "other"
}

# worst path of every endpoint in the clk group
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set count [dict create]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}
puts "timing classes: [llength $paths] endpoints"

# one class a line: class, worst slack in ps, endpoints, start and end of the worst path
set file [open $table w]
puts $file "class\tslack_ps\tendpoints\tstart\tend"
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  puts $file [format "%s\t%.1f\t%d\t%s\t%s" $class $slack [dict get $count $class] $start $end]
  puts [format "timing classes: %-22s %8.1f ps %6d endpoints  %s -> %s" $class $slack [dict get $count $class] $start $end]
}
close $file
