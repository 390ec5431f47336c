# Scan flop swap

source flow/settings.tcl
source flow/lib.tcl

read_db $build_dir/floorplan.odb

proc excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# replace each DFFHQN by its SDFH twin under the same name, SE on scan_en
set scan_enable [[block] findNet scan_en]
set swapped 0
set kept 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFFHQN* $name]} continue
  if {[excluded $inst]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} $name]]
  if {$twin eq "NULL" || $name ni $scan_flop_masters} {
    error "no scan twin for [$inst getName] ($name)"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set instance_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

save_stage scan_swap
