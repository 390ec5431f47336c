# Fowey-ASU three-lane derivative sign-off configuration

include = ["signoff/fowey_asu_3lane.limits.toml", "signoff/fowey_asu.common.toml"]
design = "build/3lane/design.json"

# modes, with the core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/3lane/flow/synth/fowey_asu.v"
def = "build/3lane/flow/eco.def"
gds = "build/3lane/flow/fowey_asu.gds"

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

[[allow]]
what = "constant_output"
names = [
  "res_data[96]", "res_data[97]", "res_data[98]", "res_data[99]", "res_data[100]", "res_data[101]",
  "res_data[102]", "res_data[103]", "res_data[104]", "res_data[105]", "res_data[106]", "res_data[107]",
  "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]", "res_data[112]", "res_data[113]",
  "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]",
  "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]",
  "res_data[126]", "res_data[127]", "res_mask[3]", "res_first[3]",
]
reason = "result word 3 and its mask and first bits, which are always 0 at three lanes"

# own checks, each given its bad input in a copy of the build
[[fault]]
name = "pin_layer"
build = "make VARIANT=3lane fault-pin-layer"
command = "make VARIANT=3lane AS_BUILT=1 check-floorplan"
says = "FAIL"
needs = ["build/3lane/flow/detail_place.odb"]

[[fault]]
name = "scan_bypass"
build = "make VARIANT=3lane fault-scan-bypass"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-scan"
says = "scan: FAIL"
needs = ["build/3lane/flow/eco.odb", "build/3lane/flow/eco.v", "build/3lane/flow/scan_chains.txt"]
release = true

[[fault]]
name = "floating_output"
build = "make VARIANT=3lane fault-floating-output"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-unknown"
says = "unknown: FAIL"
needs = ["build/3lane/flow/eco.odb", "build/3lane/flow/eco.v"]
release = true

[[fault]]
name = "vt_swap"
build = "make VARIANT=3lane fault-vt-swap"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-vt"
says = "vt: FAIL"
needs = ["build/3lane/flow/eco.odb"]

[[fault]]
name = "merged_clones"
build = "make VARIANT=3lane fault-merged-clones"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-fanout"
says = "fanout: FAIL"
needs = ["build/3lane/flow/eco.odb", "build/3lane/flow/synth/fowey_asu.v", "build/3lane/flow/equiv_synth/pass"]

[[fault]]
name = "slow_stage"
build = "make VARIANT=3lane fault-slow-stage"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-lane-balance"
says = "lane balance: FAIL"
needs = ["build/3lane/flow/eco.odb", "build/3lane/flow/eco.ss.spef"]

[[fault]]
name = "notch_pin"
build = "make VARIANT=3lane fault-notch-pin"
command = "make VARIANT=3lane AS_BUILT=1 SHOW_FAILURES=0 check-views"
says = "views: FAIL"
needs = [
  "build/3lane/flow/eco.odb", "build/3lane/flow/eco.def", "build/3lane/flow/eco.v", "build/3lane/views/fowey_asu.lef", "build/3lane/views/fowey_asu.v",
  "build/3lane/views/fowey_asu_physical.v", "build/3lane/views/fowey_asu.gds", "build/3lane/views/fowey_asu_ss.lib", "build/3lane/views/fowey_asu_tt.lib",
  "build/3lane/views/fowey_asu_ff.lib", "build/3lane/views/fowey_asu_ss.spef", "build/3lane/views/fowey_asu_tt.spef", "build/3lane/views/fowey_asu_ff.spef",
]
release = true

[[fault]]
name = "sram_release"
patch = "tests/faults/sram_release.patch"
build = "make VARIANT=3lane derivative-source"
command = "make VARIANT=3lane AS_BUILT=1 SRAM_FAULTS= check-sram-reset"
says = "enabled in the cycle the core reset ends"
needs = ["build/3lane/flow/eco.odb", "build/3lane/flow/eco.v", "build/3lane/flow/synth/fowey_asu.v"]
release = true
