# Power grid

source flow/settings.tcl
source flow/lib.tcl

read_db $build_dir/scan_swap.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: followpin rails, M8 and M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

# Lift the rails to M8 through narrow M5 straps, because pdngen can't stack vias from M2 past the M8 straps (PDN-0179).
add_pdn_stripe -grid core -layer M5 -width $link_strap_width -spacing [expr {$link_strap_pitch / 2 - $link_strap_width}] \
  -pitch $link_strap_pitch -offset [expr {$link_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the cuts of the M6 to M7 level at 0.34 by 0.08 um, because pdngen's default array there breaks the kit's V6 spacing.
# Limit the stack to 7 cut rows, because its M6 landing otherwise takes the full 1.6 um of the M8 strap, above the 0.64 um M6 width limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_max_rows
# Space the M8 to M9 cuts at 0.114 um, because pdngen's default arrays break the kit's spacing rule there.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid: M5 straps across the M4 supply pins, stacked up to M8
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $parent_macro $plane_macro] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
# Space the cuts of the M6 to M7 level at 0.34 by 0.08 um, because pdngen's default array there breaks the kit's V6 spacing.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $stack_max_rows

pdngen

# Run each M9 strap out to the die edge that it ends near, because it stops at the inset rows' rails,
# and a top strap crossing the edge would meet the abstract's M9 obstruction in the gap.
set layer [[ord::get_db_tech] findLayer M9]
set edges [list 0 [dbu $notch_y] [dbu $die_height]]
set reach [dbu 1.5]
foreach name {VDD VSS} {
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      foreach edge $edges {
        if {$y0 > $edge && $y0 - $edge < $reach} {
          set y0 $edge
        }
        if {$y1 < $edge && $edge - $y1 < $reach} {
          set y1 $edge
        }
      }
      if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
      }
    }
  }
}

# Keep the M9 straps alone as supply pins, because pdngen also makes pins of every rail and strap end on the die edge.
foreach name {VDD VSS} {
  set bterm [[block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [[[block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# check every supply pin and both nets
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
