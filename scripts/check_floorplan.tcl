# Floorplan and scan check

source flow/settings.tcl
source flow/lib.tcl
if {[info exists ::env(FLOW_CHECK_EXTRA)]} {
  eval $::env(FLOW_CHECK_EXTRA)
}

read_db $build_dir/detail_place.odb

set failures 0
proc verdict {name ok detail} {
  puts [format "check %-22s %s  %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# L outline
set points {}
foreach point [[[block] getDieAreaPolygon] getPoints] {
  lappend points [microns [lindex $point 0]] [microns [lindex $point 1]]
}
set xs [lmap {x y} $points {set x}]
set ys [lmap {x y} $points {set y}]
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set inner [lsearch -inline -all -not -exact [lsort -unique -real $xs] $width]
set placed_notch_x [tcl::mathfunc::max {*}$inner]
set placed_notch_y [tcl::mathfunc::min {*}[lsearch -inline -all -not -exact [lsort -unique -real $ys] 0.0]]
set ok [expr {[llength $points] == 12 && [near $width $die_width 0.001] && [near $height $die_height 0.001] \
  && [near $placed_notch_x $notch_x 0.001] && [near $placed_notch_y $notch_y 0.001]}]
verdict outline $ok [format "L %.3f x %.3f um, notch from (%.3f, %.3f), frozen L %.3f x %.3f um from (%.3f, %.3f)" \
  $width $height $placed_notch_x $placed_notch_y $die_width $die_height $notch_x $notch_y]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

# utilization over the L, as sized from the scan netlist and as placed now
set record [open $build_dir/floorplan.txt]
set sizing [dict create {*}[read $record]]
close $record
set sized [expr {([dict get $sizing cell_area] + [dict get $sizing macro_area]) / $l_area}]
set placed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$placed_area / $l_area}]
verdict utilization [expr {$sized <= $netlist_utilization_limit && $placed < $start_utilization + 0.15}] \
  [format "%.1f%% from the netlist (limit %.0f%%), %.1f%% placed, %.0f%% at the RTL freeze" [expr {100 * $sized}] \
    [expr {100 * $netlist_utilization_limit}] [expr {100 * $placed}] [expr {100 * $start_utilization}]]

# nothing in the notch, every cell placed
set stray 0
foreach inst [[block] getInsts] {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {![$inst isPlaced] || ($x1 > $notch_x + 1e-3 && $y1 > $notch_y + 1e-3)} {
    incr stray
  }
}
verdict notch [expr {$stray == 0}] "$stray instances unplaced or in the notch"

# macros: columns, orientation, channels in front of the pins
set parents [macros $parent_pattern]
set planes [macros $plane_pattern]
set placed_macros [concat $parents $planes]
set problems {}
foreach inst $placed_macros {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] ne $macro_orient} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend pin_x [microns [[$iterm getBBox] xMin]]
    }
  }
  if {[tcl::mathfunc::min {*}$pin_x] < $x1 - 0.1} {
    lappend problems "[$inst getName] pins do not face east"
  }
  foreach other $placed_macros {
    if {$other eq $inst} continue
    lassign [instance_box $other] u0 v0 u1 v1
    if {$u0 < $x1 + $pin_channel && $u1 > $x1 && $v0 < $y1 && $v1 > $y0} {
      lappend problems "[$other getName] within $pin_channel um of [$inst getName] pins"
    }
  }
}
foreach inst $parents {
  if {[lindex [instance_box $inst] 0] != 0} {
    lappend problems "[$inst getName] is not flush with the west edge"
  }
}
set plane_x [lsort -unique [lmap inst $planes {lindex [instance_box $inst] 0}]]
if {[llength $parents] != 4 || [llength $planes] != 2 || [llength $plane_x] != 1} {
  lappend problems "expected a column of 4 parent banks and a column of 2 plane banks"
}
verdict macros [expr {[llength $problems] == 0}] [join [concat "[llength $placed_macros] macros" $problems] ", "]

# hard blockages and partial keep-outs in the pin channels
set blocked 0
set kept 0
foreach inst $placed_macros {
  lassign [instance_box $inst] x0 y0 x1 y1
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] < $x1 + $pin_channel && [microns [$box xMax]] > $x1 \
      && [microns [$box yMin]] < $y1 && [microns [$box yMax]] > $y0} {
      if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100} {
        incr blocked
      } else {
        incr kept
      }
    }
  }
}
verdict keepouts [expr {$blocked == 0 && $kept == [llength $placed_macros]}] \
  "$kept partial keep-outs and $blocked hard blockages in the pin channels"

# pins by side and layer
set misplaced {}
set clock_x [expr {$clock_pin_x_share * $width}]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      set side ""
      if {$x0 == 0} {
        set side west
      } elseif {$y0 == 0} {
        set side south
      } elseif {[near $x1 $notch_x 1e-3] && $y > $notch_y} {
        set side notch_west
      } elseif {[near $y1 $notch_y 1e-3] && $x > $notch_x} {
        set side notch_south
      }
      set want ""
      foreach pattern $west_ports {
        if {[string match $pattern $name]} { set want west }
      }
      foreach pattern $south_ports {
        if {[string match $pattern $name]} { set want south }
      }
      foreach pattern $notch_ports {
        if {[string match $pattern $name]} { set want notch }
      }
      set layer_ok [expr {$side in {west notch_west} ? $layer eq $horizontal_pin_layer : $layer eq $vertical_pin_layer}]
      if {!($side eq $want || ($want eq "notch" && [string match notch_* $side])) || !$layer_ok} {
        lappend misplaced "$name ($side $layer)"
      } elseif {$name in {clk rst_n} && ![near $x $clock_x 5.0]} {
        lappend misplaced "$name at x $x"
      } elseif {[string match cr_* $name] && $x > $clock_x} {
        lappend misplaced "$name east of the clock"
      }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [[block] getMaxRoutingLayer]] getName]
lassign [split $signal_layers -] low high
verdict routing_layers [expr {$top eq "M7" && $high eq "M7" && [string match M* $low]}] "signals up to $top, settings $signal_layers"

# The next flop of a chain behind a net, through buffers; clones share their original's SI and are passed over.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && ![string match *_clone* [$inst getName]]} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set found [chain_successor [output_net $inst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_end {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [chain_end [output_net $inst] $port]} {
      return 1
    }
    # pass the scan_en gate at the chain's end
    if {[[$inst getMaster] getName] eq $::scan_out_gate && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A] && [chain_end [output_net $inst] $port]} {
      return 1
    }
  }
  return 0
}

# scan chains: count, clock purity, every scan flop once
set seen 0
set mixed {}
set chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set roots {}
  set length 0
  while {1} {
    set next [chain_successor $net]
    if {$next eq ""} break
    lappend roots [clock_root $next]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set out [[block] findBTerm "scan_out\[$index\]"]
  if {$length > 0 && [chain_end $net $out]} {
    incr chains
  }
  if {[llength [lsort -unique $roots]] != 1} {
    lappend mixed $index
  }
  incr seen $length
}
set total 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst] && ![string match *_clone* [$inst getName]]} {
    incr total
  }
}
verdict scan [expr {$chains == $scan_chains && [llength $mixed] == 0 && $seen == $total}] \
  "$chains chains, $seen of $total scan flops, mixed clocks in {$mixed}"

# register fan-out after cloning
set largest 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      set largest [expr {max($largest, [logical_loads $net])}]
    }
  }
}
verdict fanout [expr {$largest <= $max_flop_fanout}] "largest $largest, limit $max_flop_fanout"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "check: all floorplan checks passed"
