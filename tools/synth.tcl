# Fowey-ASU synthesis

lassign $argv top out_dir sdc_files
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count 8

# libraries, LVT first and alone for flops, macros last
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {L SL} {
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# Bar DFFHQx4 and every scan flop: plain DFFHQN cells are swapped to their SDFH twins after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name, so that sign-off and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
foreach sdc $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
