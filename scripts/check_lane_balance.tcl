# Lane stage slack report

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set report $::env(CHECK_REPORT)
puts "lane balance: reading $database"
read_db $database
read_libraries

# Time propagated clocks once a tree is built, and ideal clocks before, as the SDC's port budgets expect.
# A clock port that drives only registers, clock gates and macros has no tree yet.
set trees 0
foreach port {clk pclk} {
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
      incr trees
      break
    }
  }
}
set ::clock_tree_built [expr {$trees == 2}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "lane balance: clock trees on clk and pclk, clocks propagated"
} else {
  puts "lane balance: no clock tree, clocks ideal"
}
# parasitics
if {$::env(CHECK_SPEF) ne ""} {
  puts "lane balance: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "lane balance: parasitics estimated from placement"
  estimate_parasitics -placement
}

# worst setup slack of each stage, in each lane
set worst [dict create]
set registers [dict create]
set ends [dict create]
set cells [dict create]
foreach pin [all_registers -data_pins] {
  set pin_name [get_full_name $pin]
  if {![string match */D $pin_name]} continue
  foreach {stage pattern} $lane_stages {
    if {![string match $pattern/D $pin_name]} continue
    set lane all
    regexp {g_lane\\?\[(\d+)\\?\]} $pin_name -> lane
    set slack [get_property $pin slack_max]
    dict incr registers $stage
    dict lappend ends $stage $pin
    dict lappend cells "$stage $lane" [$pin instance]
    foreach key [list "$stage all" "$stage $lane"] {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
}

# Give the output FIFO stage each lane's worst path from that lane's stage 4, because its registers belong to no lane.
set last [lindex $lane_stages end-1]
set feeding [lindex $lane_stages end-3]
if {[dict exists $ends $last] && [llength [dict keys $worst "$last *"]] == 1} {
  foreach key [dict keys $cells "$feeding *"] {
    set lane [lindex $key 1]
    if {$lane eq "all"} continue
    set paths [find_timing_paths -path_delay max -from [dict get $cells $key] -to [dict get $ends $last]]
    if {[llength $paths]} {
      dict set worst "$last $lane" [get_property [lindex $paths 0] slack]
    }
  }
}

# write the report, one stage a line: name, worst slack in ps, registers, then each lane's worst
set file [open $report w]
foreach {stage pattern} $lane_stages {
  if {![dict exists $registers $stage]} {
    close $file
    error "lane balance: no register matches $pattern"
  }
  set line [format "%s %.1f %d" $stage [dict get $worst "$stage all"] [dict get $registers $stage]]
  foreach key [lsort [dict keys $worst "$stage *"]] {
    set lane [lindex $key 1]
    if {$lane ne "all"} {
      append line [format " lane%s=%.1f" $lane [dict get $worst $key]]
    }
  }
  puts $file $line
  puts "lane balance: $line"
}
close $file
