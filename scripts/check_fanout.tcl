# Register fan-out check

source flow/settings.tcl
source flow/lib.tcl

set database $::env(CHECK_DATABASE)
set proved_netlist $::env(CHECK_PROVED)
set proof $::env(CHECK_EQUIV)
puts "fanout: reading $database"
read_db $database
if {[info exists ::env(FLOW_CHECK_EXTRA)]} {
  eval $::env(FLOW_CHECK_EXTRA)
}

# loads of every flop, counted through buffers as the cloning step counts them
# Each input pin behind the flop's output net counts once, and a buffer counts as the loads behind it.
# The SI copy buffer that feeds a register's clones counts as one load, like any other gate.
set flops 0
set over {}
set largest 0
set widest none
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set loads [logical_loads $net]
  if {$loads > $largest} {
    set largest $loads
    set widest [$inst getName]
  }
  if {$loads > $max_flop_fanout} {
    lappend over [list [$inst getName] $loads]
  }
}
puts "fanout: $flops flops, largest $largest loads ($widest)"
foreach item [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
  puts "fanout: over the limit: [lindex $item 0] drives [lindex $item 1]"
}

# equivalence proof of the synthesized netlist
# The cloned netlist rests on it through sign-off's proof of the final netlist against the synthesized one.
# The proof records the hash of the netlist it proved, so that a copied build keeps its proof.
set proved 0
if {[file exists $proof]} {
  set handle [open $proof]
  set proved_hash [lindex [read $handle] 0]
  close $handle
  set proved [expr {$proved_hash eq [lindex [exec sha256sum $proved_netlist] 0]}]
}
if {$proved} {
  puts "fanout: $proved_netlist proved equal to the RTL ($proof)"
} else {
  puts "fanout: no equivalence proof of $proved_netlist as it stands ($proof)"
}

set ok [expr {[llength $over] == 0 && $proved}]
puts [format "fanout: %s, largest register fan-out %d, limit %d, %d flops over, equivalence %s" \
  [expr {$ok ? "PASS" : "FAIL"}] $largest $max_flop_fanout [llength $over] [expr {$proved ? "proved" : "not proved"}]]
if {!$ok} {
  exit 1
}
