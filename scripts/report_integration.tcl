# Integration figures of one corner

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(FLOW_CORNER)

# open the routed block at this corner alone
set ::clock_tree_built 1
puts "integration: reading $final_dir/$final_stage.odb at $corner"
open_corners $final_stage [list $corner] $final_dir
set_propagated_clock [all_clocks]
read_spef -corner $corner $final_dir/$final_stage.$corner.spef

# registers that capture input ports or launch output ports
set port_cells [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set inst [$pin instance]
  if {[get_full_name $inst] ne ""} {
    dict set port_cells [get_full_name $inst] $inst
  }
}
set port_pins [register_clock_pins [dict values $port_cells]]

# insertion delay at the port registers
foreach clock {clk pclk} {
  set times {}
  foreach pin $port_pins {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  puts [format "integration: %s %s port_registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $corner $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# Count the flops behind a clock gate, following each clock pin up through buffers and inverters.
if {$corner eq [lindex $timing_corners 0]} {
  set flops 0
  set gated 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    incr flops
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $cell]} {
        incr gated
        break
      }
      if {![string match BUF* $cell] && ![string match INV* $cell]} break
      set iterm [[$driver getInst] findITerm A]
    }
  }
  puts [format "integration: clock_gated_flops %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
}
