# Fowey-ASU metal-only ECO sign-off configuration

include = ["signoff/fowey_asu.limits.toml", "signoff/fowey_asu.common.toml", "signoff/fowey_asu.two_lane.toml"]
design = "build/eco/design.json"

# modes, with the core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco/synth/fowey_asu.v"
def = "build/metal_eco/metal_eco.def"
gds = "build/metal_eco/fowey_asu.gds"

# ECO on the routed base
[frozen]
start = "build/flow/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the function changes in metal alone, so every cell, fill and pin of the routed base stays as it was placed"

# nets that the ECO routes: the patch's own nets, as the ECO stage lists them in patch_nets.txt
[[goal]]
figure = "nets_rerouted"
max = 130

# structure
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
  "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "APB write data bits outside every register field"

# own checks, each given its bad input in a copy of the build
[[fault]]
name = "pin_layer"
build = "make VARIANT=eco fault-pin-layer"
command = "make VARIANT=eco AS_BUILT=1 check-floorplan"
says = "FAIL"
needs = ["build/flow/detail_place.odb"]

[[fault]]
name = "scan_bypass"
build = "make VARIANT=eco fault-scan-bypass"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-scan"
says = "scan: FAIL"
needs = ["build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.v", "build/metal_eco/scan_chains.txt"]
release = true

[[fault]]
name = "floating_output"
build = "make VARIANT=eco fault-floating-output"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-unknown"
says = "unknown: FAIL"
needs = ["build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.v"]
release = true

[[fault]]
name = "vt_swap"
build = "make VARIANT=eco fault-vt-swap"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-vt"
says = "vt: FAIL"
needs = ["build/metal_eco/metal_eco.odb"]

[[fault]]
name = "merged_clones"
build = "make VARIANT=eco fault-merged-clones"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-fanout"
says = "fanout: FAIL"
needs = ["build/metal_eco/metal_eco.odb", "build/eco/synth/fowey_asu.v", "build/eco/equiv_synth/pass"]

[[fault]]
name = "slow_stage"
build = "make VARIANT=eco fault-slow-stage"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-lane-balance"
says = "lane balance: FAIL"
needs = ["build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.ss.spef"]

[[fault]]
name = "notch_pin"
build = "make VARIANT=eco fault-notch-pin"
command = "make VARIANT=eco AS_BUILT=1 SHOW_FAILURES=0 check-views"
says = "views: FAIL"
needs = [
  "build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.def", "build/metal_eco/metal_eco.v",
  "build/metal_eco/views/fowey_asu.lef", "build/metal_eco/views/fowey_asu.v",
  "build/metal_eco/views/fowey_asu_physical.v", "build/metal_eco/views/fowey_asu.gds",
  "build/metal_eco/views/fowey_asu_ss.lib", "build/metal_eco/views/fowey_asu_tt.lib",
  "build/metal_eco/views/fowey_asu_ff.lib", "build/metal_eco/views/fowey_asu_ss.spef",
  "build/metal_eco/views/fowey_asu_tt.spef", "build/metal_eco/views/fowey_asu_ff.spef",
]
release = true

[[fault]]
name = "sram_release"
patch = "tests/faults/sram_release.patch"
build = "make VARIANT=eco eco-source"
command = "make VARIANT=eco AS_BUILT=1 SRAM_FAULTS= check-sram-reset"
says = "enabled in the cycle the core reset ends"
needs = ["build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.v", "build/eco/synth/fowey_asu.v"]
release = true

[[fault]]
name = "eco_moved_cell"
build = "make VARIANT=eco fault-eco-moved-cell"
fails = "frozen"
needs = ["build/flow/eco.def", "build/metal_eco/metal_eco.odb", "build/metal_eco/metal_eco.def"]
