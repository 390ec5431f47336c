# Fowey-ASU sign-off configuration

include = ["signoff/fowey_asu.limits.toml", "signoff/fowey_asu.common.toml", "signoff/fowey_asu.two_lane.toml"]
design = "design.json"

# modes, with the core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/fowey_asu.v"
def = "build/flow/eco.def"
gds = "build/flow/fowey_asu.gds"

# structure
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "APB write data bits outside every register field"

# own checks, each given its bad input in a copy of the build
[[fault]]
name = "pin_layer"
build = "make fault-pin-layer"
command = "make AS_BUILT=1 check-floorplan"
says = "FAIL"
needs = ["build/flow/detail_place.odb"]

[[fault]]
name = "scan_bypass"
build = "make fault-scan-bypass"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-scan"
says = "scan: FAIL"
needs = ["build/flow/eco.odb", "build/flow/eco.v", "build/flow/scan_chains.txt"]
release = true

[[fault]]
name = "floating_output"
build = "make fault-floating-output"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-unknown"
says = "unknown: FAIL"
needs = ["build/flow/eco.odb", "build/flow/eco.v"]
release = true

[[fault]]
name = "vt_swap"
build = "make fault-vt-swap"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-vt"
says = "vt: FAIL"
needs = ["build/flow/eco.odb"]

[[fault]]
name = "merged_clones"
build = "make fault-merged-clones"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-fanout"
says = "fanout: FAIL"
needs = ["build/flow/eco.odb", "build/flow/synth/fowey_asu.v", "build/flow/equiv_synth/pass"]

[[fault]]
name = "slow_stage"
build = "make fault-slow-stage"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-lane-balance"
says = "lane balance: FAIL"
needs = ["build/flow/eco.odb", "build/flow/eco.ss.spef"]

[[fault]]
name = "notch_pin"
build = "make fault-notch-pin"
command = "make AS_BUILT=1 SHOW_FAILURES=0 check-views"
says = "views: FAIL"
needs = [
  "build/flow/eco.odb", "build/flow/eco.def", "build/flow/eco.v", "build/views/fowey_asu.lef", "build/views/fowey_asu.v",
  "build/views/fowey_asu_physical.v", "build/views/fowey_asu.gds", "build/views/fowey_asu_ss.lib", "build/views/fowey_asu_tt.lib",
  "build/views/fowey_asu_ff.lib", "build/views/fowey_asu_ss.spef", "build/views/fowey_asu_tt.spef", "build/views/fowey_asu_ff.spef",
]
release = true

[[fault]]
name = "sram_release"
patch = "tests/faults/sram_release.patch"
command = "make AS_BUILT=1 SRAM_FAULTS= check-sram-reset"
says = "enabled in the cycle the core reset ends"
needs = ["build/flow/eco.odb", "build/flow/eco.v", "build/flow/synth/fowey_asu.v"]
release = true
