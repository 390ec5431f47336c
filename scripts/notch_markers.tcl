# Router markers at the notch

source flow/settings.tcl
source flow/lib.tcl
source $::env(FLOW_HOOKS)

read_db $::env(CHECK_DATABASE)
set report_dir $::env(CHECK_REPORT_DIR)
file mkdir $report_dir

# count a report's markers by type, layer and what they touch
proc marker_counts {report} {
  set counts [dict create]
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> type]} {
      gets $handle sources
      gets $handle place
      set against [expr {[string match "*obstruction*" $sources] ? "obstruction" : "shape"}]
      regexp {on Layer (\S+)} $place -> layer
      dict incr counts "$type $layer $against"
    }
  }
  close $handle
  return $counts
}

proc print_counts {label counts} {
  set total 0
  dict for {key count} $counts {
    incr total $count
  }
  puts "notch markers: $label: $total"
  foreach key [lsort [dict keys $counts]] {
    puts [format "notch markers:   %-40s %5d" $key [dict get $counts $key]]
  }
}

# region of the notch and the cells along its edges
set margin 10.0
set box [list [dbu [expr {$notch_x - $margin}]] [dbu [expr {$notch_y - $margin}]] [dbu $die_width] [dbu $die_height]]

# check the region with the L outline, as the router sees it in the flow
check_router_rules $report_dir/notch_outline.rpt $box
print_counts "with the L outline" [marker_counts $report_dir/notch_outline.rpt]

# check the same wires with the die as its bounding box, which takes away the notch's obstruction
[block] setDieArea [odb::Rect 0 0 [dbu $die_width] [dbu $die_height]]
check_router_rules $report_dir/notch_filled.rpt $box
print_counts "with the notch filled" [marker_counts $report_dir/notch_filled.rpt]
