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

# Spare flops are scan flops on no chain until an ECO uses them.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]}]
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
    # Lift the keep of an SI copy buffer while it moves to the net, because timing repair may have buffered its input
    # and the database connects no kept cell.
    foreach leaf [$inner getITerms] {
      set kept [[$leaf getInst] isDoNotTouch]
      [$leaf getInst] setDoNotTouch 0
      $leaf connect $net
      [$leaf getInst] setDoNotTouch $kept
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
      # Scan inputs and the kept SI copy buffers stay on the original.
      if {[[$iterm getMTerm] getName] eq "SI" || [[$iterm getInst] isDoNotTouch]} {
        lappend chained $iterm
      } else {
        lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
      }
    }
    set room [expr {$limit - [llength $chained] - [llength [$net getBTerms]]}]
    set groups [bisect $loads $room]
    set number 0
    # Find an SI copy buffer of an earlier pass by its instance, because the net names set apart after the tree rename
    # its net.
    set scan_copy NULL
    set copy_buffer [[block] findInst "[$inst getName]_scan_copy"]
    if {$copy_buffer ne "NULL"} {
      set scan_copy [[$copy_buffer findITerm Y] getNet]
    }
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
        # Keep the buffer from timing repair, which sees no timed path through SI in the function mode and removes it.
        $buffer setDoNotTouch 1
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

# Liberty of one corner: the SS list with the corner's tag, and the SRAMs' single view
proc corner_liberty {corner} {
  set tag [dict get $::corner_tags $corner]
  return [lmap file $::liberty_files {string map [list _SS_ _${tag}_] $file}]
}

# Open a stage with a timing corner for each name, the slow one first, from the build folder or FOLDER.
proc open_corners {stage corners {folder ""}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
  if {$folder eq ""} {
    set folder $::build_dir
  }
  read_db $folder/$stage.odb
  read_constraints
  set_dont_use $::dont_use
}

# Setup and hold figures of one corner, as {wns tns hold_wns} in ps
proc corner_slack {corner} {
  set scene [sta::find_scene $corner]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  return [list $wns $tns $hold]
}

# Take the macros' clock pins off their nets, and return {instance net} for each.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $::macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

# Nets of a clock tree below a net, through its buffers
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inner [output_net $inst]
    if {$inner ne "NULL"} {
      lappend found {*}[tree_nets $inner]
    }
  }
  return $found
}

# Give each detached macro clock pin a leaf buffer of its own, a copy of the nearest leaf buffer of its tree fed from the net
# macro_clock_lift buffers above that leaf's own feed, so that the macro is clocked a little ahead of the registers around it
# and no leaf carries the long wire to its pin.
proc attach_macro_clocks {detached} {
  foreach item $detached {
    lassign $item name net_name
    set iterm [[[block] findInst $name] findITerm $::macro_clock_pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best "NULL"
    set best_distance 1e30
    foreach net [tree_nets [[block] findNet $net_name]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set leaf 0
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} continue
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no leaf of the $net_name tree for $name"
    }
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $::macro_clock_lift} {incr level} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create [block] [$best getMaster] "${name}_clock"]
    set leaf_net [odb::dbNet_create [block] "${name}_clock_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation [expr {[$box xMax] + [dbu $::pin_channel]}] [expr {$y - [[$best getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by a copy of %s, %.1f um away, fed from %s" $name [$best getName] [microns $best_distance] [$feed getName]]
  }
}

# Setup and hold of each corner, printed, and written beside the database unless a step within the stage is named
proc report_corners {stage {step ""}} {
  set lines {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    lassign [corner_slack $corner] wns tns hold
    set line [format "%s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $corner $wns $tns $hold]
    puts "$stage: [string trim "$step $line"]"
    lappend lines $line
  }
  if {$step eq ""} {
    set area 0.0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set line [format "cell_area_um2 %.0f" $area]
    puts "$stage: $line"
    lappend lines $line
    set file [open $::build_dir/$stage.corners.txt w]
    puts $file [join $lines \n]
    close $file
  }
}

# Stop on unconstrained endpoints, as check_constrained does, except input ports that drive nothing.
# Such ports show up once the input delays take a reference pin, and they carry no path.
proc check_constrained_after_tree {} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
  set unloaded 0
  set others {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*unconstrained*" $name]} continue
    set port [[block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      incr unloaded
    } else {
      lappend others $name
    }
  }
  if {$unloaded} {
    puts "note: $unloaded input ports drive nothing and carry no path"
  }
  if {[llength $others]} {
    puts $report
    error "unconstrained endpoints: [lrange $others 0 9]"
  }
}

# Rising-edge clock arrival at a register clock pin, midway between early and late, or "" if the clock doesn't reach it
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Clock pins of the registers, clock gates and macros left out
proc register_clock_pins {instances} {
  set pins {}
  foreach inst $instances {
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} continue
    set pin [$inst find_pin CLK]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Insertion delay and skew at every register and at the registers on port paths, by corner and clock
proc report_clocks {stage} {
  set inputs [get_fanout -from [all_inputs -no_clocks] -endpoints_only]
  set outputs [get_fanin -to [all_outputs] -startpoints_only]
  set port_cells {}
  foreach pin [concat $inputs $outputs] {
    set inst [$pin instance]
    if {[get_full_name $inst] ne ""} {
      dict set port_cells [get_full_name $inst] $inst
    }
  }
  set port_pins [register_clock_pins [dict values $port_cells]]
  set all_pins [register_clock_pins [get_cells -hierarchical *]]
  set file [open $::build_dir/$stage.clocks.txt w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock {clk pclk} {
      set times {}
      foreach pin $all_pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set port_count 0
      set port_offset 0.0
      foreach pin $port_pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time ne ""} {
          incr port_count
          set port_offset [expr {max($port_offset, abs($time - $mean))}]
        }
      }
      set line [format "%s %s registers %d latency_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f port_registers %d port_offset_ps %.1f" \
        $corner $clock [llength $times] $low $mean $high [expr {$high - $low}] $port_count $port_offset]
      puts "$stage: $line"
      puts $file $line
    }
  }
  close $file
}

# Violations in a report of the detailed router
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Master, place and pins of every instance, to find what an ECO touched
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $snapshot
}

# Signal nets on the pins of instances that are new, resized, moved or reconnected since a snapshot
proc touched_nets {before} {
  set nets [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Rectangles that tile the die outline, slab by slab from the south, as {x0 y0 x1 y1} in microns
proc die_rectangles {} {
  set points [lmap point [[[block] getDieAreaPolygon] getPoints] {list [microns [lindex $point 0]] [microns [lindex $point 1]]}]
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    if {[lindex $a 0] == [lindex $b 0]} {
      lappend edges [list [lindex $a 0] [expr {min([lindex $a 1], [lindex $b 1])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
    }
  }
  set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set crossing [lsort -real [lmap edge $edges {
      if {[lindex $edge 1] <= $y0 && [lindex $edge 2] >= $y1} {lindex $edge 0} else continue
    }]]
    foreach {x0 x1} $crossing {
      lappend rectangles [list $x0 $y0 $x1 $y1]
    }
  }
  return $rectangles
}

# Spans {x0 x1} of the boxes that cross a band from y0 to y1, sorted and merged
proc band_spans {boxes y0 y1} {
  set spans [lsort -integer -index 0 [lmap box $boxes {
    if {[lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {list [lindex $box 0] [lindex $box 2]} else continue
  }]]
  set merged {}
  foreach span $spans {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Rectangles that cover the boxes less the holes, band by band from the south, all in database units
proc subtract_boxes {boxes holes} {
  set ys [lsort -integer -unique [concat {*}[lmap box [concat $boxes $holes] {list [lindex $box 1] [lindex $box 3]}]]]
  set result {}
  set open {}
  set start 0
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    set cuts [band_spans $holes $y0 $y1]
    foreach span [band_spans $boxes $y0 $y1] {
      lassign $span x0 x1
      foreach cut $cuts {
        lassign $cut c0 c1
        if {$c1 <= $x0 || $c0 >= $x1} continue
        if {$c0 > $x0} {
          lappend spans [list $x0 $c0]
        }
        set x0 [expr {max($x0, $c1)}]
      }
      if {$x0 < $x1} {
        lappend spans [list $x0 $x1]
      }
    }
    if {$spans ne $open} {
      foreach span $open {
        lappend result [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
      set open $spans
      set start $y0
    }
  }
  foreach span $open {
    lappend result [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $result
}

# Cut the obstructions of an abstract that cover the whole bounding box down to the die outline,
# and open them around each signal pin on the pin's own layer for the layers in pin_cutouts.
# A cut-out is the pin widened by the layer's side clearance and lengthened by its end clearance at both ends.
proc obstruct_outline {lef} {
  set handle [open $lef r]
  set lines [split [read $handle] \n]
  close $handle

  # signal pin shapes of the abstract
  set holes [dict create]
  set pin ""
  foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set use SIGNAL
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin eq "" || $use in {POWER GROUND} || ![dict exists $::pin_cutouts $layer]} continue
        lassign [lmap value [lrange $words 1 4] {dbu $value}] x0 y0 x1 y1
        lassign [lmap value [dict get $::pin_cutouts $layer] {dbu $value}] side end
        if {$x1 - $x0 >= $y1 - $y0} {
          dict lappend holes $layer [list [expr {$x0 - $end}] [expr {$y0 - $side}] [expr {$x1 + $end}] [expr {$y1 + $side}]]
        } else {
          dict lappend holes $layer [list [expr {$x0 - $side}] [expr {$y0 - $end}] [expr {$x1 + $side}] [expr {$y1 + $end}]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      OBS {
        break
      }
    }
  }

  # obstructions of each layer, the outline less its cut-outs
  set outline [lmap box [die_rectangles] {lmap value $box {dbu $value}}]
  set inside 0
  set result {}
  foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    if {$words eq "OBS"} {
      set inside 1
    } elseif {$inside && [lindex $words 0] eq "END"} {
      set inside 0
    }
    if {$inside && [lindex $words 0] eq "RECT"} {
      continue
    }
    lappend result $line
    if {$inside && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      set boxes $outline
      if {[dict exists $holes $layer]} {
        set boxes [subtract_boxes $outline [dict get $holes $layer]]
      }
      foreach box $boxes {
        lappend result [format "     RECT  %s ;" [join [lmap value $box {format %.3f [microns $value]}] " "]]
      }
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result \n]
  close $handle
}

# Rename each net that shares its name with an instance, because a Verilog reader refuses a wire and a cell of one name.
proc separate_net_names {} {
  set renamed 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] eq "NULL"} continue
    set number 0
    set fresh "${name}_net"
    while {[[block] findNet $fresh] ne "NULL"} {
      incr number
      set fresh "${name}_net$number"
    }
    $net rename $fresh
    incr renamed
  }
  return $renamed
}

# Repair hold with the kit's hold buffers as well, which the stock dont_use wildcards bar.
# They are allowed for this repair alone, so that setup repair never picks them.
# Repair slew after them, because they drive at 0.67 and two on long SRAM data wires broke the 320 ps limit.
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_buffer_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
  repair_design -slew_margin $::route_slew_margin
}

# Leaf groups of scan flops below a clock net in tree order, as {mean_arrival count groups}, each group a list of {inst x y}.
# The branches below a net come latest mean arrival first, so that most hops from one leaf to the next launch on
# a clock edge that arrives no earlier than the capturing flop's.
proc scan_tree_order {net corner clock} {
  set leaf {}
  set sum 0.0
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set terminal [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$terminal ne "CLK" || [string match *_clone* [$inst getName]]} continue
      set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $corner $clock]
      if {$arrival eq ""} {
        error "no $clock arrival at [$inst getName] at $corner"
      }
      set sum [expr {$sum + $arrival}]
      lappend leaf [concat [list $inst] [centre $inst]]
    } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]] && $terminal in {A CLK}} {
      set inner [output_net $inst]
      if {$inner ne "NULL"} {
        set branch [scan_tree_order $inner $corner $clock]
        if {[lindex $branch 1] > 0} {
          lappend branches $branch
        }
      }
    }
  }
  if {[llength $leaf]} {
    lappend branches [list [expr {$sum / [llength $leaf]}] [llength $leaf] [list $leaf]]
  }
  set count 0
  set sum 0.0
  set groups {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch mean number members
    incr count $number
    set sum [expr {$sum + $mean * $number}]
    lappend groups {*}$members
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count $groups]
}

# Walk each group from the flop nearest the last one placed, always to the nearest flop left, and return the flops.
proc nearest_walk {groups} {
  set order {}
  set x 0.0
  set y 0.0
  foreach group $groups {
    while {[llength $group]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach item $group {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $group $best] inst x y
      lappend order $inst
      set group [lreplace $group $best $best]
    }
  }
  return $order
}

# Scan loads of a net, SI pins and SI copy buffers, counted through buffers as logical_loads counts
proc scan_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *_scan_copy [$inst getName]] || [[$iterm getMTerm] getName] eq "SI"} {
      incr count
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      incr count [scan_loads [output_net $inst]]
    }
  }
  return $count
}

# Reorder a chain sequence so that no flop drives more than the fan-out limit with its successor's SI,
# which takes two loads where that successor's clones share it through an SI copy buffer.
proc keep_chain_fanout {sequence} {
  set functional [dict create]
  set copies [dict create]
  foreach inst $sequence {
    set net [output_net $inst]
    dict set functional $inst [expr {$net eq "NULL" ? 0 : [logical_loads $net] - [scan_loads $net]}]
    dict set copies $inst [expr {[[block] findInst "[$inst getName]_scan_copy"] ne "NULL"}]
  }
  set fits {{sequence index} {
    if {$index <= 0 || $index >= [llength $sequence]} {
      return 1
    }
    upvar functional functional copies copies
    set load [expr {[dict get $functional [lindex $sequence [expr {$index - 1}]]] + 1 + [dict get $copies [lindex $sequence $index]]}]
    return [expr {$load <= $::max_flop_fanout}]
  }}
  set moved 0
  for {set index 1} {$index < [llength $sequence]} {incr index} {
    if {[apply $fits $sequence $index]} continue
    set found 0
    for {set other [expr {$index + 1}]} {$other < min([llength $sequence], $index + 50)} {incr other} {
      set trial [lreplace $sequence $index $index [lindex $sequence $other]]
      set trial [lreplace $trial $other $other [lindex $sequence $index]]
      if {[apply $fits $trial $index] && [apply $fits $trial [expr {$index + 1}]] && [apply $fits $trial $other] && [apply $fits $trial [expr {$other + 1}]]} {
        set sequence $trial
        set found 1
        incr moved
        break
      }
    }
    if {!$found} {
      error "restitch: no place in the chain for [[lindex $sequence $index] getName] within the fan-out limit"
    }
  }
  puts "restitch: $moved flops moved to keep the fan-out limit"
  return $sequence
}

# Net that feeds a chain's first SI, past the port buffer
proc scan_head_net {index} {
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [output_net [lindex $loads 0]]
  }
  return $net
}

# Remove buffers and inverters that no longer drive anything, repeatedly, and return how many went.
proc remove_unloaded_buffers {} {
  set removed 0
  while {1} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set net [output_net $inst]
      if {$net eq "NULL" || ([sink_count $net] == 0 && ![$net isSpecial])} {
        lappend found $inst $net
      }
    }
    if {[llength $found] == 0} {
      return $removed
    }
    foreach {inst net} $found {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Stitch the chains again in clock tree order, once the tree stands, with the count of each chain kept.
proc restitch_scan_chains {corner record_file} {
  set core_chains [expr {$::scan_chains - $::scan_apb_chains}]
  set chains {}
  foreach {clock count} [list clk $core_chains pclk $::scan_apb_chains] {
    set order [keep_chain_fanout [nearest_walk [lindex [scan_tree_order [[[block] findBTerm $clock] getNet] $corner $clock] 2]]]
    set total [llength $order]
    for {set index 0} {$index < $count} {incr index} {
      lappend chains [list $clock [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]]
    }
  }

  # every scan flop once, clones aside
  set expected 0
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && ![string match *_clone* [$inst getName]]} {
      incr expected
    }
  }
  set stitched [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]
  if {$stitched != $expected} {
    error "restitch: $stitched flops in tree order, $expected scan flops"
  }

  # Move each SI, and the SI copy buffer of its clones, to the flop before it in the new order.
  set record [open $record_file w]
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    set previous [scan_head_net $index]
    foreach inst $flops {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set copy [[block] findInst "[$inst getName]_scan_copy"]
      if {$copy ne "NULL"} {
        $copy setDoNotTouch 0
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect $previous
        $copy setDoNotTouch 1
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    set gate [[block] findInst "scan_out_gate_$index"]
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $previous
    set last [[lindex $flops end] getLocation]
    $gate setLocation {*}$last
    $gate setPlacementStatus PLACED
    puts $record "chain $index $clock [llength $flops]"
    foreach inst $flops {
      puts $record "  [$inst getName]"
    }
    puts "restitch: chain $index $clock [llength $flops] flops"
    incr index
  }
  close $record
  puts "restitch: [remove_unloaded_buffers] buffers left without loads removed"
}
