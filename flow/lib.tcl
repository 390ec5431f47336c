# Flow procedures

set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_views {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
  read_libraries
}

# Read the SDC with object queries that fail on no match, so that a stale name stops the flow.
proc read_constraints {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "COMMAND $args matches nothing in $::sdc_file"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::sdc_file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error $message
  }
  source $::platform/setRC.tcl
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_libraries
  read_constraints
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Stop on endpoints that no constraint reaches.
proc check_constrained {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  if {[regexp -nocase {unconstrained} $report]} {
    puts $report
    error "unconstrained endpoints"
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Follow a register's clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      return ""
    }
    set driver [$iterm getInst]
    set iterm "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Loads of a net, counted through buffers
proc logical_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match *_scan_copy [$inst getName]]} {
      incr count [logical_loads [output_net $inst]]
    } else {
      incr count
    }
  }
  return $count
}

# Slack, Vt mix and register fan-out of a stage, printed and written beside its database
proc report_stage {stage} {
  estimate_parasitics -placement
  set lines {}
  lappend lines [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # worst setup slack per lane stage
  set worst [dict create]
  foreach {name pattern} $::lane_stages {
    dict set worst $name 1e30
  }
  foreach pin [all_registers -data_pins] {
    set pin_name [get_full_name $pin]
    if {![string match */D $pin_name]} continue
    foreach {name pattern} $::lane_stages {
      if {[string match $pattern/D $pin_name]} {
        set slack [get_property $pin slack_max]
        if {$slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
    }
  }
  dict for {name slack} $worst {
    lappend lines [format "lane_%s_slack_ps %.1f" $name $slack]
  }

  # threshold voltage mix and register fan-out
  set counts [dict create L 0 SL 0]
  set largest 0
  set widest none
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_(L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
    if {[is_scan_flop $inst]} {
      set net [output_net $inst]
      if {$net ne "NULL" && [logical_loads $net] > $largest} {
        set largest [logical_loads $net]
        set widest [$inst getName]
      }
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  lappend lines "cells $total"
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $total}]]
  lappend lines "max_flop_fanout $largest $widest"

  set file [open $::build_dir/$stage.timing.txt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $file $line
  }
  close $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build_dir/$stage.paths.rpt
}

# Take the buffers off a net: its leaf sink pins move onto it and the buffers and their nets go.
proc unbuffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_scan_copy [$inst getName]]} continue
    set inner [output_net $inst]
    odb::dbInst_destroy $inst
    if {$inner eq "NULL"} continue
    unbuffer $inner
    foreach leaf [$inner getITerms] {
      $leaf connect $net
    }
    foreach port [$inner getBTerms] {
      $port connect $net
    }
    odb::dbNet_destroy $inner
  }
}

proc centre {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Split located items, {object x y}, into the fewest groups of at most limit, cutting the longer side.
proc bisect {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit] [bisect [lrange $sorted $cut end] $limit]]
}

# Copy each register that drives more than limit loads, splitting its loads by location.
# The copies share every input with the original, so they always hold its value; the synchronizers are left to buffering.
proc clone_registers {limit} {
  # registers over the limit, worst slack first
  set candidates {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [logical_loads $net] <= $limit} continue
    set pin [sta::db_to_sta_pin [$inst findITerm QN]]
    lappend candidates [list $inst [get_property $pin slack_max]]
  }
  set candidates [lsort -real -index 1 $candidates]
  puts "clone: [llength $candidates] registers drive more than $limit loads"
  
  # the original keeps the group that holds its scan successor
  set clones 0
  foreach candidate $candidates {
    set inst [lindex $candidate 0]
    set net [output_net $inst]
    unbuffer $net
    set loads {}
    set chained {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend chained $iterm
      } else {
        lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
      }
    }
    set room [expr {$limit - [llength $chained] - [llength [$net getBTerms]]}]
    set groups [bisect $loads $room]
    set number 0
    set scan_copy [[block] findNet "[$inst getName]_scan_copy"]
    foreach group [lrange $groups 1 end] {
      incr number
      while {[[block] findInst "[$inst getName]_clone$number"] ne "NULL"} {
        incr number
      }
      set name "[$inst getName]_clone$number"
      set clone [odb::dbInst_create [block] [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      # Feed the copies' SI through one buffer, so that the register ahead in the chain sees a single extra load.
    if {$scan_copy eq "NULL"} {
      set scan_copy [odb::dbNet_create [block] "[$inst getName]_scan_copy"]
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_enable_buffer] "[$inst getName]_scan_copy"]
      [$buffer findITerm A] connect [[$inst findITerm SI] getNet]
      [$buffer findITerm Y] connect $scan_copy
      $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $buffer setPlacementStatus PLACED
    }
    [$clone findITerm SI] connect $scan_copy
    set clone_net [odb::dbNet_create [block] $name]
      [$clone findITerm QN] connect $clone_net
      foreach item $group {
        [lindex $item 0] connect $clone_net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      $clone setLocation [dbu $x] [dbu $y]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "clone: $clones copies added"
  return $clones
}
