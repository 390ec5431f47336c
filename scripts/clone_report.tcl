# Register cloning report

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set report $::env(CLONE_REPORT)
set listed [expr {[info exists ::env(CLONE_LIST)] ? $::env(CLONE_LIST) : ""}]
puts "clone report: reading $database"
read_db $database
read_libraries

# Time propagated clocks once both clock ports drive a tree, and ideal clocks before, as the lane balance check does.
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
  puts "clone report: clock trees on clk and pclk, clocks propagated"
} else {
  puts "clone report: no clock tree, clocks ideal"
}

# parasitics
if {$::env(CHECK_SPEF) ne ""} {
  puts "clone report: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "clone report: parasitics estimated from placement"
  estimate_parasitics -placement
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc kind {inst} {
  return [expr {[is_scan_flop $inst] ? "scan" : "plain"}]
}

# Worst setup slack of the paths through a flop's output, "none" when no path is timed
proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_property [sta::db_to_sta_pin $iterm] slack_max]
    }
  }
  return 1e30
}

proc slack_text {slack} {
  return [expr {$slack > 1e20 ? "none" : [format %.1f $slack]}]
}

set file [open $report w]
if {$listed eq ""} {
  # Before cloning, write every flop: name, kind, 0 copies, loads, output slack.
  set over 0
  foreach inst [[block] getInsts] {
    if {![is_flop $inst]} continue
    set net [output_net $inst]
    set loads [expr {$net eq "NULL" ? 0 : [logical_loads $net]}]
    if {$loads > $max_flop_fanout} {
      incr over
    }
    puts $file [format "%s %s 0 %d %s" [$inst getName] [kind $inst] $loads [slack_text [output_slack $inst]]]
  }
  close $file
  if {$over == 0} {
    error "clone report: no register in $database drives more than $max_flop_fanout loads"
  }
  puts "clone report: $over registers drive more than $max_flop_fanout loads"
} else {
  # Group every copy under its original, through copies of copies.
  set copies [dict create]
  foreach inst [[block] getInsts] {
    set base [$inst getName]
    if {![regsub {_clone\d+$} $base {} base]} continue
    while {[regsub {_clone\d+$} $base {} base]} {}
    dict lappend copies $base $inst
  }

  # Follow each register that was over the limit or had copies in the listed reports, and each that has copies here.
  set registers {}
  foreach path $listed {
    set handle [open $path r]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+) \S+ (\d+) (\d+)} $line -> name count loads] && ($count > 0 || $loads > $max_flop_fanout)
          && $name ni $registers} {
        lappend registers $name
      }
    }
    close $handle
  }
  set over [llength $registers]
  foreach name [lsort [dict keys $copies]] {
    if {$name ni $registers} {
      lappend registers $name
    }
  }
  puts "clone report: $over registers from [join $listed {, }], [expr {[llength $registers] - $over}] more with copies here"
  if {$over == 0} {
    close $file
    error "clone report: no register over the limit or with copies in [join $listed {, }]"
  }

  # Write each register: name, kind, copies, largest load of it and its copies, worst output slack among them.
  set missing 0
  foreach name $registers {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      puts "clone report: $name is not in $database"
      incr missing
      continue
    }
    set group [list $inst]
    if {[dict exists $copies $name]} {
      lappend group {*}[dict get $copies $name]
    }
    set largest 0
    set slack 1e30
    foreach member $group {
      set net [output_net $member]
      if {$net ne "NULL"} {
        set largest [expr {max($largest, [logical_loads $net])}]
      }
      set slack [expr {min($slack, [output_slack $member])}]
    }
    puts $file [format "%s %s %d %d %s" $name [kind $inst] [expr {[llength $group] - 1}] $largest [slack_text $slack]]
  }
  close $file
  if {$missing} {
    error "clone report: $missing registers are not in $database"
  }
}
puts "clone report: wrote $report"
