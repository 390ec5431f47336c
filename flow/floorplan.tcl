# Fowey-ASU floorplan

source flow/settings.tcl
source flow/lib.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design fowey_asu

# cell area with the scan twins counted in
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {$name in $scan_flop_masters && [string match DFFHQN* $name]} {
    set exclude 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set exclude 1
      }
    }
    if {!$exclude} {
      set master [[ord::get_db] findMaster [string map {DFFHQN SDFH} $name]]
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

# macro columns
set parents [macros $parent_pattern]
set planes [macros $plane_pattern]
if {[llength $parents] != 4 || [llength $planes] != 2} {
  error "expected 4 parent banks and 2 plane banks, found [llength $parents] and [llength $planes]"
}
set macro_grid 2.16
set parent_width [microns [[[lindex $parents 0] getMaster] getWidth]]
set parent_height [microns [[[lindex $parents 0] getMaster] getHeight]]
set plane_width [microns [[[lindex $planes 0] getMaster] getWidth]]
set plane_height [microns [[[lindex $planes 0] getMaster] getHeight]]
set parent_y {}
set y $macro_edge_margin
foreach inst $parents {
  lappend parent_y $y
  set y [snap_up [expr {$y + $parent_height + $macro_stack_gap}] $macro_grid]
}
set column_top [expr {[lindex $parent_y end] + $parent_height}]
set plane_column_top [expr {2 * $macro_edge_margin + 2 * $plane_height + $macro_stack_gap}]
set macro_height [expr {max($column_top, $plane_column_top) + $macro_edge_margin}]
if {$macro_height > $die_height} {
  error [format "macro columns need %.2f um, above the frozen height of %.2f um" $macro_height $die_height]
}

# utilization over the frozen L
set width $die_width
set height $die_height
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set l_utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, L %.3f x %.3f um with notch at (%.3f, %.3f), area %.1f um2" \
  $cell_area $macro_area $width $height $notch_x $notch_y $l_area]
puts [format "floorplan: utilization %.1f%% over the L, against %.0f%% at the RTL freeze" \
  [expr {100.0 * $l_utilization}] [expr {100.0 * $start_utilization}]]

# rectilinear die
# Stop the rows two rows short of the notch's south edge, because pdngen trims a rail that lies on a die edge inside the outline and cuts off the cells beneath it.
# Start and end the rows one row inside the south and north edges, because a rail on the edge and the cells on it reach up to 23 nm past the die.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_notch_y [expr {$notch_y - 2 * $row_height}]
set core_south $row_height
set core_north [expr {$height - $row_height}]
set core [list 0 $core_south $width $core_south $width $core_notch_y $notch_x $core_notch_y $notch_x $core_north 0 $core_north]
initialize_floorplan -die_area $outline -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

# parent banks flush with the west edge, pins facing east
foreach inst $parents y [lreverse $parent_y] {
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation $macro_orient -exact
}

# plane banks in the second column, d1 north and d2 south
set plane_x [snap_up [expr {$parent_width + $plane_channel_share * $width}] $macro_grid]
set d1_y [expr {floor(($height - $macro_edge_margin - $plane_height) / $macro_grid) * $macro_grid}]
place_macro -macro_name [[lindex $planes 0] getName] -location [list $plane_x $d1_y] -orientation $macro_orient -exact
place_macro -macro_name [[lindex $planes 1] getName] -location [list $plane_x $macro_edge_margin] -orientation $macro_orient -exact
foreach inst [concat $parents $planes] {
  $inst setPlacementStatus FIRM
}

# check the macros against the L and each other
set placed [concat $parents $planes]
foreach inst $placed {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $notch_x && $y1 > $notch_y)} {
    error "macro [$inst getName] lies outside the L"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    lassign [instance_box $other] u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# partial keep-outs in front of the macro pins, for hold buffers, starting past the end caps
set cap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
foreach inst $placed {
  lassign [instance_box $inst] x0 y0 x1 y1
  set start [expr {ceil(($x1 + $macro_row_halo) / 0.054) * 0.054 + $cap_width + 0.054}]
  set keepout [odb::dbBlockage_create [block] [dbu $start] [dbu $y0] [dbu [expr {$x1 + $pin_channel}]] [dbu $y1]]
  $keepout setMaxDensity $pin_channel_density
}

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins spread evenly along one edge, on its tracks, reaching inward from it
set link_strap_layer M5
proc clear_of_link_straps {x} {
  set step [expr {$::link_strap_pitch / 2}]
  set offset [expr {fmod($x - $::link_strap_pitch / 4, $step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $step}]
  }
  set clearance [expr {$::link_strap_width / 2 + 0.15}]
  return [expr {$offset >= $clearance && $offset <= $step - $clearance}]
}

proc spread_pins {ports layer_name x0 y0 x1 y1 inward} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set width [microns [$layer getWidth]]
  set length 0.2
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    if {$x0 == $x1} {
      lassign [$grid getGridPatternY 0] origin lines step
      set y [microns [expr {$origin + round(([dbu $y] - $origin) / double($step)) * $step}]]
      set x [expr {$x0 + $inward * $length / 2}]
      set size [list $length $width]
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
      set x [microns [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]]
      # Step the pin off the M5 link straps, which run down to the south rail row.
      while {$layer_name eq $::link_strap_layer && ![clear_of_link_straps $x]} {
        set x [microns [expr {[dbu $x] + $step}]]
      }
      set y [expr {$y0 + $inward * $length / 2}]
      set size [list $width $length]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# west edge on M6, above the parent banks
set margin 2.0
spread_pins [ports_matching $west_ports] $horizontal_pin_layer 0 $margin 0 [expr {$height - $margin}] 1

# south edge, credits at the west end and the clock near W/3
set clock_x [expr {$clock_pin_x_share * $width}]
spread_pins [ports_matching {cr_*}] $vertical_pin_layer $margin 0 [expr {$clock_x - 4.0}] 0 1
spread_pins {clk rst_n} $vertical_pin_layer [expr {$clock_x - 1.0}] 0 [expr {$clock_x + 1.0}] 0 1
spread_pins [ports_matching {res_*}] $vertical_pin_layer [expr {$clock_x + 4.0}] 0 [expr {$width - $margin}] 0 1

# descriptors on the notch's west and south edges, meeting at the inner corner
set descriptors [ports_matching $notch_ports]
set half [expr {[llength $descriptors] / 2}]
spread_pins [lrange $descriptors 0 [expr {$half - 1}]] $horizontal_pin_layer $notch_x [expr {$height - $margin}] $notch_x [expr {$notch_y + $margin}] -1
spread_pins [lrange $descriptors $half end] $vertical_pin_layer [expr {$notch_x + $margin}] $notch_y [expr {$width - $margin}] $notch_y -1

# floorplan record for the checks
set record [open $build_dir/floorplan.txt w]
puts $record "width $width"
puts $record "height $height"
puts $record "notch_x $notch_x"
puts $record "notch_y $notch_y"
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "l_area $l_area"
close $record

save_stage floorplan
