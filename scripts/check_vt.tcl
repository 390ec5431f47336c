# Threshold voltage mix check

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set slvt_limit_pct 32.0
puts "vt: reading $database"
read_db $database
if {[info exists ::env(FLOW_CHECK_EXTRA)]} {
  eval $::env(FLOW_CHECK_EXTRA)
}

# count logic cells by flavour
# Taps, fillers and decaps are physical cells with no logic function, so they are counted apart and left out of the share.
set counts [dict create LVT 0 SLVT 0 other 0]
set physical 0
set macros 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
  } elseif {[string match *_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]

dict for {flavour count} $counts {
  puts [format "vt: %-5s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "vt: $physical tap, filler and decap cells and $macros macros left out"
puts [format "vt: with the physical cells counted the share would be %.1f%%" \
  [expr {100.0 * [dict get $counts SLVT] / ($cells + $physical)}]]

set ok [expr {$share <= $slvt_limit_pct}]
puts [format "vt: %s, SLVT %.1f%% of %d logic cells, limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $share $cells $slvt_limit_pct]
if {!$ok} {
  exit 1
}
