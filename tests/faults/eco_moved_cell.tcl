# Standard cell of the metal-only ECO moved by one site

source flow/settings.tcl
source flow/lib.tcl

set database $::env(FAULT_DATABASE)
read_db $database

# move the first placed logic cell one site east
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set moved ""
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  set moved $inst
  break
}
if {$moved eq ""} {
  puts "fault: no placed logic cell in $database"
  exit 1
}
puts "fault: [$moved getName] ([[$moved getMaster] getName]) moved from x = [microns $x] to [microns [expr {$x + $site_width}]] um"

write_db $database
write_def [file rootname $database].def
