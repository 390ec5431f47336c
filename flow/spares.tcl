# Spare cells

source flow/settings.tcl
source flow/lib.tcl

read_db $build_dir/place.odb

# standard-cell rows, merged into boxes in microns
set row_boxes {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Move a point into the nearest row box, a cluster's width and two rows inside its ends.
proc nearest_row_point {x y} {
  set best {}
  set best_distance 1e9
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {$x0 + $::spare_cluster_margin}]
    set right [expr {$x1 - $::spare_cluster_margin}]
    if {$right < $left} continue
    set px [expr {min(max($x, $left), $right)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# cluster sites at the centres of a grid of equal cells no wider than the pitch, each moved into the rows
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set lines [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {[microns [$core dx]] / $columns}]
set step_y [expr {[microns [$core dy]] / $lines}]
set sites {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [nearest_row_point [expr {$core_x0 + ($column + 0.5) * $step_x}] [expr {$core_y0 + ($line + 0.5) * $step_y}]]
    if {$point eq ""} continue
    set close 0
    foreach site $sites {
      if {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1]) < $spare_pitch / 2.0} {
        set close 1
      }
    }
    if {!$close} {
      lappend sites $point
    }
  }
}

# one tie cell a cluster feeds every input but the scan enables
set scan_enable [[block] findNet scan_en]
set cluster 0
set cells 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_tie] "spare_${cluster}_tie"]
  set tied [odb::dbNet_create [block] "spare_${cluster}_tie"]
  [$tie findITerm L] connect $tied
  set members [list $tie]
  foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "spare_${cluster}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SE"} {
          $iterm connect $scan_enable
        } else {
          $iterm connect $tied
        }
      }
      lappend members $inst
      incr cells
    }
  }

  # Lay the cluster out in two rows around its site; detailed placement legalizes it.
  set half [expr {([llength $members] + 1) / 2}]
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] offset {0 1} {
    set width [tcl::mathop::+ {*}[lmap inst $part {microns [[$inst getMaster] getWidth]}]]
    set left [expr {$x - $width / 2.0}]
    foreach inst $part {
      $inst setLocation [dbu $left] [dbu [expr {$y + $offset * $row_height}]]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
    }
  }

  # Keep the gates from repair; the flops stay free for the tree builder.
  foreach inst $members {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spares: cluster %d at (%.1f, %.1f) um, %d cells" $cluster $x $y [llength $members]]
  incr cluster
}
puts "spares: $cluster clusters, $cells spare cells and $cluster tie cells"

global_connect
save_stage spares
