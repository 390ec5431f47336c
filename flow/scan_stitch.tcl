# Scan chains by location

source flow/settings.tcl
source flow/lib.tcl

read_db $build_dir/spares.odb

# scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} continue
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not clk or pclk"
  }
  dict lappend domains $root [concat [list $inst] [centre $inst]]
}

# Cut a domain into bands of equal count from south to north, each chain running east on its lower half and back west on its upper half.
proc chains_of {flops count} {
  set sorted [lsort -real -index 2 $flops]
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -real -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap item [concat $east $west] {lindex $item 0}]
  }
  return $chains
}
set core_chains [expr {$scan_chains - $scan_apb_chains}]
set chains [concat [chains_of [dict get $domains clk] $core_chains] [chains_of [dict get $domains pclk] $scan_apb_chains]]

# stitch each chain from scan_in to scan_out
set record [open $build_dir/scan_chains_placed.txt w]
set index 0
foreach chain $chains {
  set domain [expr {$index < $core_chains ? "clk" : "pclk"}]
  set previous [[[block] findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  # gate the chain's end with scan_en
  # The output then stays 0 in functional mode, as in the RTL, instead of
  # showing the last flop of the chain to the neighbour.
  set port [[block] findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  set gated [odb::dbNet_create [block] "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[block] findNet scan_en]
  [$gate findITerm Y] connect $gated
  lassign [centre [lindex $chain end]] last_x last_y
  $gate setLocation [dbu $last_x] [dbu $last_y]
  $gate setPlacementStatus PLACED
  $port connect $gated
  if {[llength [$tied getBTerms]] == 0 && [sink_count $tied] == 0} {
    set driver [$tied getFirstOutput]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts $record "chain $index $domain [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
  puts "scan chain $index: $domain, [llength $chain] flops"
  incr index
}
close $record

# scan_en buffer tree, built from the leaves up by location
set scan_enable [[block] findNet scan_en]
unbuffer $scan_enable
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
  $iterm disconnect
}
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set tree {}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
  set inputs {}
  set number 0
  foreach group [bisect $sinks $scan_enable_fanout] {
    set name "scan_en_tree_${level}_$number"
    set buffer [odb::dbInst_create [block] $buffer_master $name]
    set net [odb::dbNet_create [block] $name]
    [$buffer findITerm Y] connect $net
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend tree $buffer
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr number
  }
  puts "scan_en tree level $level: $number buffers"
  set sinks $inputs
  incr level
}
foreach item $sinks {
  [lindex $item 0] connect $scan_enable
}

# Keep the tree from timing repair, which removes its buffers because scan_en is held at 0 in the function mode.
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

global_connect
save_stage scan_stitch
