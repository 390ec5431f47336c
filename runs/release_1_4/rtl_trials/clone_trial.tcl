# Trial of the rtl item: the clone stage on the scan-stitched database with the registers that match a pattern of
# TRIAL_KEEP left uncloned, written as DEF with net names set apart from instance names. Database names hold the
# brackets of a bus escaped, so issue_seq[0] is matched by u_scheduler.issue_seq??0??*.
source flow/settings.tcl
source flow/lib.tcl
open_stage scan_stitch
estimate_parasitics -placement
rename is_scan_flop is_scan_flop_all
proc is_scan_flop {inst} {
  foreach pattern $::env(TRIAL_KEEP) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return [is_scan_flop_all $inst]
}
clone_registers $max_flop_fanout
puts "renamed [separate_net_names]"
write_def $::env(TRIAL_DEF)
