# Fowey-ASU 1.1 GHz speed grade sign-off configuration

include = ["signoff/fowey_asu_1100.limits.toml", "signoff/fowey_asu.common.toml", "signoff/fowey_asu.two_lane.toml"]
design = "build/g1100/design.json"

# modes, with the core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/g1100/flow/synth/fowey_asu.v"
def = "build/g1100/flow/eco.def"
gds = "build/g1100/flow/fowey_asu.gds"

# footprint of the 1.0 GHz hand-off
[frozen]
start = "build/metal_eco/metal_eco.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "both speed grades drop into one slot of the GPU floorplan, so one abstract must serve both"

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
build = "make VARIANT=g1100 fault-pin-layer"
command = "make VARIANT=g1100 AS_BUILT=1 check-floorplan"
says = "FAIL"
needs = ["build/g1100/flow/detail_place.odb"]

[[fault]]
name = "scan_bypass"
build = "make VARIANT=g1100 fault-scan-bypass"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-scan"
says = "scan: FAIL"
needs = ["build/g1100/flow/eco.odb", "build/g1100/flow/eco.v", "build/g1100/flow/scan_chains.txt"]
release = true

[[fault]]
name = "floating_output"
build = "make VARIANT=g1100 fault-floating-output"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-unknown"
says = "unknown: FAIL"
needs = ["build/g1100/flow/eco.odb", "build/g1100/flow/eco.v"]
release = true

[[fault]]
name = "vt_swap"
build = "make VARIANT=g1100 fault-vt-swap"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-vt"
says = "vt: FAIL"
needs = ["build/g1100/flow/eco.odb"]

[[fault]]
name = "merged_clones"
build = "make VARIANT=g1100 fault-merged-clones"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-fanout"
says = "fanout: FAIL"
needs = ["build/g1100/flow/eco.odb", "build/g1100/flow/synth/fowey_asu.v", "build/g1100/flow/equiv_synth/pass"]

[[fault]]
name = "slow_stage"
build = "make VARIANT=g1100 fault-slow-stage"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-lane-balance"
says = "lane balance: FAIL"
needs = ["build/g1100/flow/eco.odb", "build/g1100/flow/eco.ss.spef"]

[[fault]]
name = "notch_pin"
build = "make VARIANT=g1100 fault-notch-pin"
command = "make VARIANT=g1100 AS_BUILT=1 SHOW_FAILURES=0 check-views"
says = "views: FAIL"
needs = [
  "build/g1100/flow/eco.odb", "build/g1100/flow/eco.def", "build/g1100/flow/eco.v", "build/g1100/views/fowey_asu.lef", "build/g1100/views/fowey_asu.v",
  "build/g1100/views/fowey_asu_physical.v", "build/g1100/views/fowey_asu.gds", "build/g1100/views/fowey_asu_ss.lib", "build/g1100/views/fowey_asu_tt.lib",
  "build/g1100/views/fowey_asu_ff.lib", "build/g1100/views/fowey_asu_ss.spef", "build/g1100/views/fowey_asu_tt.spef", "build/g1100/views/fowey_asu_ff.spef",
]
release = true

[[fault]]
name = "sram_release"
patch = "tests/faults/sram_release.patch"
build = "make VARIANT=g1100 grade-source"
command = "make VARIANT=g1100 AS_BUILT=1 SRAM_FAULTS= check-sram-reset"
says = "enabled in the cycle the core reset ends"
needs = ["build/g1100/flow/eco.odb", "build/g1100/flow/eco.v", "build/g1100/flow/synth/fowey_asu.v"]
release = true
