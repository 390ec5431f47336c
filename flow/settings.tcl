# Fowey-ASU flow settings

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
set liberty_files {}
foreach group {SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
  lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*.lib*]
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}

# floorplan
# Keep the outline frozen at the RTL freeze, as the specification gives it, because the top plans around it.
set die_width 191.484
set die_height 176.04
set notch_x 127.656
set notch_y 88.02
set start_utilization 0.54

# A later netlist may take up to 62% of the frozen L, 4 points below the placement density for the tree, repair and hold
# buffers. The lanes that sum every term exactly take about 5 points more than the netlist of the freeze.
set netlist_utilization_limit 0.62
set row_height 0.27
set macro_stack_gap 1.08
set macro_edge_margin 2.16
set plane_channel_share 0.20
set pin_channel 5.0
set pin_channel_density 40
set macro_row_halo 1.08
set tap_distance 25
set parent_macro fakeram_256x64
set plane_macro fakeram_256x128
set parent_pattern {*u_parent_buffer*u_parent_bank*u_sram}
set plane_pattern {*u_plane_buffer*u_plane_d*u_sram}
set macro_orient MY

# pins
set horizontal_pin_layer M6
set vertical_pin_layer M5
set west_ports {pw_* apb_* pclk presetn scan_en test_mode scan_in* scan_out*}
set south_ports {cr_* clk rst_n res_*}
set notch_ports {desc_*}
set clock_pin_x_share [expr {1.0 / 3}]
# Open the abstract's M5 and M6 obstructions 72 nm beside each signal pin, the spacing of wide metal, because the
# router takes an obstruction for wide metal and marks any narrower gap. The pin's inner end may touch the obstruction.
set pin_cutouts {M5 {0.072 0} M6 {0.072 0}}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width 1.6
set strap_pitch 21.6
set link_strap_width 0.12
set link_strap_pitch 5.4
set macro_strap_width 0.12
set macro_strap_pitch 2.4
set macro_halo 1.0
set stack_max_rows 7

# routing
set signal_layers M2-M7
set route_slew_margin 10
set clock_layers M4-M7

# placement
set place_density 0.66

# spare cells
# Clusters at the centres of grid cells of 34 um or less leave every row site within 24 um of one (half the diagonal),
# inside the 25 um target, where no SRAM pushes a cluster aside.
# Each holds twice what the release 1.2 change needs near one place: 8 gates a lane and 3 flops in the registers.
set spare_pitch 34.0
set spare_cluster_margin 4.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2 NOR2x1_ASAP7_75t_L 3
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}

# scan
set scan_chains 16
set scan_apb_chains 1
set scan_flop_masters {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_exclude {*_sync.* *u_sync*}
set scan_enable_fanout 16
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L

# cloning
set max_flop_fanout 24

# lane stages, first to last, as register name patterns; the fifth stage writes the output FIFO
set lane_stages {
  stage1 {*u_lane.s1_*}
  stage2 {*u_lane.s2_*}
  stage3 {*u_lane.s3_*}
  stage4 {*u_lane.s4_*}
  stage5 {u_output.*beat*}
}

# hand-off views
# Name the timing views' libraries after the speed grade, because both grades' views hold the same cell.
set view_library fowey_asu

# final layout, the routed ECO unless FLOW_FINAL and FLOW_FINAL_DIR name the metal-only ECO
set final_stage [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "eco"}]
set final_dir [expr {[info exists ::env(FLOW_FINAL_DIR)] ? $::env(FLOW_FINAL_DIR) : "build/flow"}]

# timing corners of the back end, slow first
set timing_corners {ss ff}
set corner_tags {ss SS tt TT ff FF}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set macro_clock_pin clk
# Feed each SRAM's leaf copy two tree levels above the nearest leaf, about 40 ps earlier at FF than the registers,
# because the macros' inputs needed a mean of 48 ps of hold buffers a pin with the leaf's own feed (872 buffers);
# their input setup at SS kept 75 ps or more and the read paths gained.
set macro_clock_lift 2
set port_buffer BUFx2_ASAP7_75t_L
set scan_controls {scan_en test_mode}

# repair after the tree
# Repair setup to a 50 ps margin, because at none the layout left lane stage 1 at +20 ps against stage 2's +100 ps,
# beyond the 60 ps balance target.
set setup_margin 50
# Repair hold to 5 ps after the tree and on global routes, because 0 or 8 ps at both only moved repair between stages
# (2,015 and 1,990 hold buffers in the final layout against 1,967).
set hold_margin 5
set hold_buffer_cells */HB*_ASAP7_75t_*
# Aim hold past zero on the routed design at each corner, because sign-off read hold at FF up to 6.7 ps worse
# than the flow on release 1.0.1's final layout and 6.9 ps on release 1.1's, and at SS up to 12.4 and 13.1 ps.
set eco_hold_margins {ss 14 ff 7}

# routing
set route_wns_floor -150
set route_hold_margin 5
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# speed grade
# Read the grade's own settings last, so that they take the place of the lines above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
