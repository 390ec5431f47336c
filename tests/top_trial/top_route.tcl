# Top-level routing trial

source flow/settings.tcl
source flow/lib.tcl
source $::env(FLOW_HOOKS)

set trial_dir $::env(TRIAL_DIR)

# kit, abstracts and top netlist
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_SETUP_LEF)
read_verilog $::env(TRIAL_NETLIST)
link_design fowey_top

# die with room for ports on the west and south
# Offset the block by a whole number of track pitches of every layer (8.64 um), so that its pins stay on the top's tracks.
set asu [[block] findInst u_asu]
set setup [[block] findInst u_setup]
set block_width [microns [[$asu getMaster] getWidth]]
set block_height [microns [[$asu getMaster] getHeight]]
set port_margin 25.92
set far_margin 8.64
set top_width [expr {$port_margin + $block_width + $far_margin}]
set top_height [expr {$port_margin + $block_height + $far_margin}]
set die [list 0 0 $top_width $top_height]
initialize_floorplan -die_area $die -core_area $die -site $site
source $platform/openRoad/make_tracks.tcl
puts [format "top: die %.3f x %.3f um, block at (%.2f, %.2f)" $top_width $top_height $port_margin $port_margin]

# block and stand-in, the stand-in against the notch edges
# Set the places in the database, because the macro placer refuses the stand-in inside the block's bounding box.
foreach inst [list $asu $setup] x [list 0 $notch_x] y [list 0 $notch_y] {
  $inst setOrient R0
  $inst setLocation [dbu [expr {$port_margin + $x}]] [dbu [expr {$port_margin + $y}]]
  $inst setPlacementStatus FIRM
}
lassign [instance_box $setup] x0 y0 x1 y1
puts [format "top: stand-in at (%.3f, %.3f) to (%.3f, %.3f)" $x0 $y0 $x1 $y1]

# pin of a block terminal as {layer x0 y0 x1 y1} in microns
proc pin_shape {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set box [$iterm getBBox]
  return [list [[$shape getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ports on the die edge facing each block pin, on its layer and track
set block_x0 [lindex [instance_box $asu] 0]
set block_y0 [lindex [instance_box $asu] 1]
set port_length 0.2
set west 0
set south 0
foreach port [[block] getBTerms] {
  set name [$port getName]
  lassign [pin_shape [$asu findITerm $name]] layer x0 y0 x1 y1
  if {abs($x0 - $block_x0) < 1e-6} {
    place_pin -pin_name $name -layer $layer -location [list [expr {$port_length / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list $port_length [expr {$y1 - $y0}]]
    incr west
  } elseif {abs($y0 - $block_y0) < 1e-6} {
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {$port_length / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] $port_length]
    incr south
  } else {
    error "port $name faces no block pin on the west or south edge"
  }
}
puts "top: $west ports on the west edge, $south on the south edge"

# supply grid on M9, one fixed strap exactly over each of the block's straps
set m9 [[ord::get_db_tech] findLayer M9]
set strap_count 0
foreach supply {VDD VSS} type {POWER GROUND} {
  set net [odb::dbNet_create [block] $supply]
  $net setSpecial
  $net setSigType $type
  set iterm [$asu findITerm $supply]
  $iterm connect $net
  $iterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set port [odb::dbBTerm_create $net $supply]
  $port setIoType INOUT
  $port setSigType $type
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M9"} continue
      set x0 [expr {[$shape xMin] + [dbu $block_x0]}]
      set x1 [expr {[$shape xMax] + [dbu $block_x0]}]

      # Run full-height straps to the north edge, and stop those under the notch where the block's own stop.
      if {[$shape yMax] >= [[$asu getMaster] getHeight]} {
        set y1 [dbu $top_height]
      } else {
        set y1 [expr {[$shape yMax] + [dbu $block_y0]}]
      }
      odb::dbSBox_create $swire $m9 $x0 0 $x1 $y1 STRIPE
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 $x0 0 $x1 [expr {$x1 - $x0}]
      $pin setPlacementStatus FIRM
      incr strap_count
    }
  }
}
puts "top: $strap_count supply straps on M9, each with a pin on the south edge"

# routing, with the block flow's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set nets 0
set terminals 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  incr nets
  incr terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
puts "top: $nets signal nets with $terminals terminals"

global_route -congestion_report_file $trial_dir/route.congestion.rpt
detailed_route -output_drc $trial_dir/route.drc.rpt -verbose 1
puts "top: router markers [router_violations $trial_dir/route.drc.rpt]"
write_def $trial_dir/top.def

# router's checker over the die and over the notch edges
set notch_box [list [dbu [expr {$port_margin + $notch_x - 10}]] [dbu [expr {$port_margin + $notch_y - 10}]] \
  [dbu [expr {$port_margin + $block_width}]] [dbu [expr {$port_margin + $block_height}]]]
check_router_rules $trial_dir/check_notch.rpt $notch_box
puts "top: checker markers at the notch [router_violations $trial_dir/check_notch.rpt]"
check_router_rules $trial_dir/check_die.rpt [list 0 0 [dbu $top_width] [dbu $top_height]]
puts "top: checker markers over the die [router_violations $trial_dir/check_die.rpt]"
