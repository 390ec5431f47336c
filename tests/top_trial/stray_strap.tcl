# Stray supply strap at the top

source flow/settings.tcl
source flow/lib.tcl
source $::env(FLOW_HOOKS)

set trial_dir $::env(TRIAL_DIR)
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $::env(TRIAL_SETUP_LEF)
read_def $trial_dir/top.def

# copy the west VDD strap half a strap pitch east, over the block between its own straps
set swire [lindex [[[block] findNet VDD] getSWires] 0]
set strap [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [$swire getWires]] 0]
set shift [dbu [expr {$strap_pitch / 2}]]
odb::dbSBox_create $swire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] [$strap yMin] \
  [expr {[$strap xMax] + $shift}] [$strap yMax] STRIPE
puts [format "top trial: VDD strap copied to x %.3f um" [microns [expr {[$strap xMin] + $shift}]]]

# check the die
set die [[block] getDieArea]
check_router_rules $trial_dir/stray_strap.rpt [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set count [router_violations $trial_dir/stray_strap.rpt]
if {$count} {
  puts "top trial: FAIL the checker marks $count faults of the stray strap"
  exit 1
}
puts "top trial: PASS the checker marks nothing"
