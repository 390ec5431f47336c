# Global placement

source flow/settings.tcl
source flow/lib.tcl

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave the netlist alone here: register cloning comes first, and repair follows it.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
report_stage place
save_stage place
