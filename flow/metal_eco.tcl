# Metal-only ECO on the routed base

source flow/settings.tcl
source flow/lib.tcl
source $::env(FLOW_HOOKS)
source flow/metal_eco_patch.tcl

set eco_dir $final_dir
read_db $build_dir/eco.odb

# Find an instance by its name as the netlist gives it, with or without escaped brackets.
proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_pin {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $name"
  }
  return $iterm
}

# Clock gate or port behind a register's clock pin, through the tree's buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Clock leaf of the register nearest a point that has the same clock source as a reference register
proc nearest_leaf {reference x y} {
  set source [clock_source [find_instance $reference]]
  set best ""
  set best_distance 1e9
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    lassign [centre $inst] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$distance < $best_distance && [clock_source $inst] eq $source} {
      set best $inst
      set best_distance $distance
    }
  }
  puts [format "metal eco: clock from %s, %.1f um away, behind %s" [$best getName] $best_distance $source]
  return [[$best findITerm CLK] getNet]
}

# Nets of the same polarity in the buffer and inverter tree below a net
proc same_polarity_nets {net {parity 0}} {
  set found [expr {$parity ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $cell]} continue
    set inner [output_net $inst]
    if {$inner ne "NULL"} {
      lappend found {*}[same_polarity_nets $inner [expr {[string match INV* $cell] ? 1 - $parity : $parity}]]
    }
  }
  return $found
}

# Net of that tree whose nearest load lies closest to an instance, so that a far spare takes a branch of its own
proc nearest_tree_net {root inst} {
  lassign [centre $inst] x y
  set best $root
  set best_distance 1e9
  foreach net [same_polarity_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
      lassign [centre [$iterm getInst]] lx ly
      set distance [expr {hypot($lx - $x, $ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  puts [format "metal eco: %s takes %s, a load %.1f um away" [$inst getName] [$best getName] $best_distance]
  return $best
}

# Resolve a cut net of the patch table to a net of the base.
proc resolve_cut {spec} {
  lassign $spec kind name pin
  switch -- $kind {
    pin - leaf - tree {
      set net [[find_pin $name $pin] getNet]
    }
    source {
      set net [[find_pin $name $pin] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    port {
      set port [[block] findBTerm $name]
      if {$port eq "NULL"} {
        error "metal eco: no port $name"
      }
      set net [$port getNet]
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
      if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
        set net [output_net [[lindex $loads 0] getInst]]
      }
    }
    default {
      error "metal eco: cut net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "metal eco: $spec has no net"
  }
  return $net
}

set nets [dict create]
set places [dict create]
foreach {symbol spec} $cut_nets {
  set net [resolve_cut $spec]
  dict set nets $symbol $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set places $symbol [centre [$driver getInst]]
  } elseif {[lindex $spec 0] eq "port"} {
    set box [[[block] findBTerm [lindex $spec 1]] getBBox]
    dict set places $symbol [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  } else {
    dict set places $symbol [centre [find_instance [lindex $spec 1]]]
  }
  puts "metal eco: $symbol is [$net getName]"
}

# spares by kind, unused in the base, less those the patch leaves out
set free [dict create]
foreach inst [[block] getInsts] {
  if {[lsearch -exact $spares_left_out [$inst getName]] >= 0} continue
  if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}

# Take the free spare of a kind nearest a point.
proc take_spare {kind x y} {
  set best ""
  set best_distance 1e9
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal eco: no free spare of kind $kind"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  $best setDoNotTouch 0
  return $best
}

# Count pins added to and taken from each base net, so that only nets that lost a pin lose their wires.
set gained [dict create]
set lost [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict incr ::lost [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  dict incr ::gained [$net getName]
}

# scan chains as a list of {index clock flops}
proc read_chains {path} {
  set chains {}
  set handle [open $path r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> index clock count]} {
      lappend chains [list $index $clock {}]
    } elseif {[string trim $line] ne ""} {
      lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
    }
  }
  close $handle
  return $chains
}

proc write_chains {chains path} {
  set handle [open $path w]
  foreach chain $chains {
    lassign $chain index clock flops
    puts $handle "chain $index $clock [llength $flops]"
    foreach flop $flops {
      puts $handle "  $flop"
    }
  }
  close $handle
}

# Put a flop on the chain right after another: it takes that flop's output as SI, and the next stage takes its QN.
proc chain_insert {chains previous inst} {
  set result {}
  set done 0
  foreach chain $chains {
    lassign $chain index clock flops
    set position [lsearch -exact $flops $previous]
    if {$position >= 0} {
      set before [find_instance $previous]
      set from [[$before findITerm QN] getNet]
      if {$position + 1 < [llength $flops]} {
        set next [find_instance [lindex $flops [expr {$position + 1}]]]
        set next_pin [$next findITerm SI]
        set copy [[block] findInst "[$next getName]_scan_copy"]
      } else {
        set next_pin [[[block] findInst "scan_out_gate_$index"] findITerm A]
        set copy "NULL"
      }
      move_pin [$inst findITerm SI] $from
      move_pin $next_pin [[$inst findITerm QN] getNet]
      if {$copy ne "NULL"} {
        $copy setDoNotTouch 0
        move_pin [$copy findITerm A] [[$inst findITerm QN] getNet]
        $copy setDoNotTouch 1
      }
      set flops [linsert $flops [expr {$position + 1}] [$inst getName]]
      puts "metal eco: [$inst getName] joins chain $index after $previous, [llength $flops] flops"
      set done 1
    }
    lappend result [list $index $clock $flops]
  }
  if {!$done} {
    error "metal eco: $previous is on no chain"
  }
  return $result
}

# Mean place of the nets that a gate reads, of those placed so far
proc gate_place {pins} {
  set xs {}
  set ys {}
  foreach {pin symbol} $pins {
    if {[dict exists $::places $symbol] && $symbol ni $::spread_nets} {
      lappend xs [lindex [dict get $::places $symbol] 0]
      lappend ys [lindex [dict get $::places $symbol] 1]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set assigned [dict create]

# spare clusters and their centres
set cluster_cells [dict create]
dict for {kind insts} $free {
  foreach inst $insts {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    dict lappend cluster_cells $cluster $inst
  }
}

# Put each group of gates into the nearest cluster that holds all of it, at the mean place of the nets it reads.
set gate_kinds [dict create]
set gate_pins [dict create]
foreach {name kind pins} $patch_gates {
  dict set gate_kinds $name $kind
  dict set gate_pins $name $pins
}
foreach {name spec} $patch_flops {
  dict set gate_kinds $name flop
  dict set gate_pins $name {}
}
foreach {group names} $patch_groups {
  lassign [gate_place [concat {*}[lmap name $names {dict get $gate_pins $name}]]] x y
  set clusters [lsort -real -index 1 [lmap {cluster insts} $cluster_cells {
    set cx [tcl::mathop::+ {*}[lmap inst $insts {lindex [centre $inst] 0}]]
    set cy [tcl::mathop::+ {*}[lmap inst $insts {lindex [centre $inst] 1}]]
    list $cluster [expr {hypot($cx / [llength $insts] - $x, $cy / [llength $insts] - $y)}]
  }]]
  set chosen ""
  foreach item $clusters {
    set cluster [lindex $item 0]
    set room [dict create]
    foreach kind [dict keys $free] {
      dict set room $kind [llength [lsearch -all -glob [lmap inst [dict get $free $kind] {$inst getName}] "spare_${cluster}_*"]]
    }
    set fits 1
    foreach name $names {
      dict incr room [dict get $gate_kinds $name] -1
      if {[dict get $room [dict get $gate_kinds $name]] < 0} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $cluster
      break
    }
  }
  if {$chosen eq ""} {
    error "metal eco: no cluster holds group $group"
  }
  foreach name $names {
    set kind [dict get $gate_kinds $name]
    set inst [lsearch -inline -glob [lmap inst [dict get $free $kind] {$inst getName}] "spare_${chosen}_*"]
    set inst [[block] findInst $inst]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    $inst setDoNotTouch 0
    dict set assigned $name $inst
    if {$kind eq "flop"} continue
    set net [odb::dbNet_create [block] "eco_$name"]
    dict set nets $name $net
    dict set places $name [centre $inst]
    [$inst findITerm Y] connect $net
  }
  puts "metal eco: group $group in cluster $chosen"
}

# flops outside the groups, each beside the register whose chain place it follows
foreach {name spec} $patch_flops {
  lassign $spec data clock after register output
  if {[dict exists $assigned $name]} {
    set inst [dict get $assigned $name]
  } else {
    set inst [take_spare flop {*}[centre [find_instance $after]]]
    dict set assigned $name $inst
  }
  set net [odb::dbNet_create [block] $register]
  dict set nets $output $net
  dict set places $output [centre $inst]
  [$inst findITerm QN] connect $net
  puts "metal eco: $register on [$inst getName]"
}

# other gates in order, each at the mean place of the nets it reads
foreach {name kind pins} $patch_gates {
  if {[dict exists $assigned $name]} continue
  set inst [take_spare $kind {*}[gate_place $pins]]
  dict set assigned $name $inst
  set net [odb::dbNet_create [block] "eco_$name"]
  dict set nets $name $net
  dict set places $name [centre $inst]
  [$inst findITerm Y] connect $net
}

# wire the gate inputs
foreach {name kind pins} $patch_gates {
  set inst [dict get $assigned $name]
  foreach {pin symbol} $pins {
    if {![dict exists $nets $symbol]} {
      error "metal eco: $name reads $symbol, which nothing drives"
    }
    set net [dict get $nets $symbol]
    if {[dict exists $cut_nets $symbol] && [lindex [dict get $cut_nets $symbol] 0] eq "tree"} {
      set net [nearest_tree_net $net $inst]
    }
    move_pin [$inst findITerm $pin] $net
  }
  puts "metal eco: $name ($kind) on [$inst getName]"
}

# wire the flops and put each on its chain after the register it follows
set chains [read_chains $build_dir/scan_chains.txt]
foreach {name spec} $patch_flops {
  lassign $spec data clock after register output
  set inst [dict get $assigned $name]
  move_pin [$inst findITerm D] [dict get $nets $data]
  set clock_spec [dict get $cut_nets $clock]
  if {[lindex $clock_spec 0] eq "leaf"} {
    move_pin [$inst findITerm CLK] [nearest_leaf [lindex $clock_spec 1] {*}[centre $inst]]
  } else {
    move_pin [$inst findITerm CLK] [dict get $nets $clock]
  }
  set previous [find_instance $after]
  set chains [chain_insert $chains [$previous getName] $inst]
}
write_chains $chains $eco_dir/scan_chains.txt

# Keep the used gates from repair, as the unused ones are.
dict for {name inst} $assigned {
  if {![dict exists $patch_flops $name]} {
    $inst setDoNotTouch 1
  }
}

# registers whose input moves to the patch
foreach {name pin symbol} $patch_rewires {
  move_pin [find_pin $name $pin] [dict get $nets $symbol]
}

# nets to route: new ones, and base nets that gained or lost a pin
set routed [dict create]
foreach symbol [dict keys $nets] {
  set net [dict get $nets $symbol]
  if {[dict exists $gained [$net getName]] || [dict exists $lost [$net getName]] || [string match eco_* [$net getName]]} {
    dict set routed [$net getName] $net
  }
}
foreach name [concat [dict keys $gained] [dict keys $lost]] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set routed $name $net
  }
}

# Take the wires off nets that lost a pin, because their stubs would stay behind; nets that only gained one keep theirs.
set cleared 0
dict for {name net} $routed {
  if {[dict exists $lost $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set file [open $eco_dir/patch_nets.txt w]
puts $file [join [lsort [dict keys $routed]] \n]
close $file
puts "metal eco: [expr {[llength $patch_gates] / 3}] gates and [dict size $patch_flops] flops on spares, [dict size $routed] nets to route, $cleared of them cleared"
write_def $eco_dir/patched.def

# Route the patch's nets alone: every other net becomes a special net with its own shapes, which the router leaves in place.
set held 0
foreach net [[block] getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
route_patch_nets $eco_dir/route.drc.rpt
puts "metal eco: router violations [router_violations $eco_dir/route.drc.rpt]"
write_def $eco_dir/routed_patch.def
