# Register cloning

source flow/settings.tcl
source flow/lib.tcl

open_stage scan_stitch
estimate_parasitics -placement

clone_registers $max_flop_fanout

global_connect
save_stage clone
