# SLVT swap for the Vt check

# swap every LVT logic cell that has an SLVT twin
set swapped 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_L $name] || [regexp {^(TAPCELL|SDFH|DFF|ICG)} $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL"} {
    # Release the kept scan buffers too, because the swap happens in memory alone.
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    incr swapped
  }
}
puts "vt fault: $swapped LVT cells swapped for SLVT in memory"
