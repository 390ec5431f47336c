# Abstract with pin cut-outs

source flow/settings.tcl
source flow/lib.tcl
if {[info exists ::env(FLOW_CHECK_EXTRA)]} {
  eval $::env(FLOW_CHECK_EXTRA)
}

# die outline from the layout the views were written from
read_db $::env(TRIAL_DATABASE)
set points [llength [[[block] getDieAreaPolygon] getPoints]]
puts "cut-outs: die outline of $::env(TRIAL_DATABASE) with $points corners"

# rewrite the obstructions of a copy of the abstract
set lef $::env(TRIAL_CUT_LEF)
file mkdir [file dirname $lef]
file copy -force $::env(TRIAL_LEF) $lef
obstruct_outline $lef
puts "cut-outs: wrote $lef from $::env(TRIAL_LEF), cut-outs [expr {[llength $pin_cutouts] ? $pin_cutouts : "none"}]"
