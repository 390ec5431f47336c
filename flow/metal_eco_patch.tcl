# Release 1.2 patch: STATUS.OVERFLOW and the ID revision

# Spares the patch leaves unused. The A pin of spare_12_nor2_2 has no M2 access beside its neighbours once the patch's
# other wires stand, and the router left three markers there with both inputs in use.
set spares_left_out {spare_12_nor2_2}

# Nets of the base layout that the patch reads or replaces, found by instance, pin or port.
# pin: the net on a pin; tree: the net on a pin, or the net of the same polarity in its buffer and inverter tree
# nearest each gate that reads it; leaf: the clock net on a pin, taken from the register nearest each flop that reads it
# with the same clock source; source: the net on a pin, followed back through buffers to the logic that drives it;
# port: the port's net, or the output of its input buffer.
set cut_nets {
  status_start {pin u_regs.u_status_hold_gate.u_icg ENA}
  rst {tree u_core_reset_sync.u_bypass Y}
  prst {pin u_apb_reset_sync.u_bypass Y}
  stall_n {pin u_output.stall$_SDFF_PP0_ QN}
  pready_n {pin u_regs.apb_pready_reg$_SDFF_PP0_ QN}
  core_in_reset_n {pin u_regs.u_core_reset_sync.sync_out$_DFF_P_ QN}
  request_sync_n {pin u_regs.u_status_request_sync.sync_out$_DFF_P_ QN}
  ack_n {pin u_regs.status_ack$_DFF_P_ QN}
  prdata6_old {pin u_regs.apb_prdata[6]$_SDFF_PP0_ D}
  prdata8_old {pin u_regs.apb_prdata[8]$_SDFF_PP0_ D}
  prdata9_old {pin u_regs.apb_prdata[9]$_SDFF_PP0_ D}
  psel {port apb_psel}
  penable {port apb_penable}
  pwrite {port apb_pwrite}
  pwdata6 {port apb_pwdata[6]}
  gather_clock {leaf u_output.stall$_SDFF_PP0_ CLK}
  hold_clock {pin u_regs.status_hold_errors[5]$_DFF_P_ CLK}
  sticky_clock {pin u_regs.status_sticky[5]$_SDFF_PP0_ CLK}
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend cut_nets paddr$bit [list port apb_paddr\[$bit\]]
}
foreach lane {0 1} {
  lappend cut_nets valid${lane}_n [list pin g_lane\[$lane\].u_lane.s4_valid\$_SDFF_PP0_ QN]
  lappend cut_nets bypass${lane}_n [list pin g_lane\[$lane\].u_lane.s4_bypass\$_DFF_P_ QN]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend cut_nets exponent${lane}_$bit [list source u_output.g_ring\[0\].beat\[[expr {32 * $lane + 23 + $bit}]\]\$_DFF_P_ D]
  }
}

# Nets that reach across the block, which do not pull a gate towards their driver
set spread_nets {rst prst status_start}

# gates: name, spare kind, input pins and their nets; each drives a new net of its own name
set patch_gates {}

# overflow of each lane: exponent 255 of a valid result, no bypass, no stall
# The exponent arrives late, so each lane's compare takes one cluster, the valid, bypass and stall terms
# are formed apart, and the flag is registered before it is gathered.
set patch_groups {}
foreach lane {0 1} {
  lappend patch_gates \
    lane${lane}_held_n nand2 [list A bypass${lane}_n B stall_n] \
    lane${lane}_quiet nor2 [list A valid${lane}_n B lane${lane}_held_n] \
    lane${lane}_quiet_n inv [list A lane${lane}_quiet]
  # AOI21 with B left on the tie acts as a NAND2, and OAI21 with A1 and A2 joined as a NAND2.
  set compare [list \
    lane${lane}_pair0 nand2 [list A exponent${lane}_0 B exponent${lane}_1] \
    lane${lane}_pair1 nand2 [list A exponent${lane}_2 B exponent${lane}_3] \
    lane${lane}_pair2 nand2 [list A exponent${lane}_4 B exponent${lane}_5] \
    lane${lane}_pair3 aoi21 [list A1 exponent${lane}_6 A2 exponent${lane}_7] \
    lane${lane}_low_ones nor2 [list A lane${lane}_pair0 B lane${lane}_pair1] \
    lane${lane}_high_ones nor2 [list A lane${lane}_pair2 B lane${lane}_pair3] \
    lane${lane}_not_ones oai21 [list A1 lane${lane}_low_ones A2 lane${lane}_low_ones B lane${lane}_high_ones] \
    lane${lane}_overflow nor2 [list A lane${lane}_not_ones B lane${lane}_quiet_n]]
  lappend patch_gates {*}$compare
  lappend patch_groups lane$lane [lmap {name kind pins} $compare {set name}]
}

# registered event, in one cluster with its register, and the gather register's next state
lappend patch_gates \
  overflow_none nor2 {A lane0_overflow B lane1_overflow} \
  event_next nor2 {A overflow_none B rst}
lappend patch_groups event {overflow_none event_next event}
lappend patch_gates \
  gather_kept nor2 {A gather_n B status_start} \
  gather_kept_n inv {A gather_kept} \
  gather_next aoi21 {A1 event_n A2 gather_kept_n B rst} \
  hold_next inv {A gather_n}

# address decode of ID (0x000) and STATUS (0x00C)
lappend patch_gates \
  address_11_10 nor2 {A paddr11 B paddr10} \
  address_9_8 nor2 {A paddr9 B paddr8} \
  address_7_6 nor2 {A paddr7 B paddr6} \
  address_5_4 nor2 {A paddr5 B paddr4} \
  address_1_0 nor2 {A paddr1 B paddr0} \
  address_11_8_n nand2 {A address_11_10 B address_9_8} \
  address_7_4_n nand2 {A address_7_6 B address_5_4} \
  address_high_zero nor2 {A address_11_8_n B address_7_4_n} \
  address_high_set inv {A address_high_zero} \
  address_3_2_zero nor2 {A paddr3 B paddr2} \
  address_low_set nand2 {A address_1_0 B address_3_2_zero} \
  select_id nor2 {A address_high_set B address_low_set} \
  select_id_n inv {A select_id} \
  address_3_2_set_n nand2 {A paddr3 B paddr2} \
  address_high_3_2 nor2 {A address_high_set B address_3_2_set_n} \
  select_status_n nand2 {A address_high_3_2 B address_1_0}

# STATUS write in the first access cycle, out of core reset
lappend patch_gates \
  access_n nand2 {A psel B penable} \
  write_first_n nand2 {A pwrite B pready_n} \
  write_first nor2 {A access_n B write_first_n} \
  write_live_n nand2 {A write_first B core_in_reset_n} \
  status_write nor2 {A write_live_n B select_status_n}

# sticky bit: cleared by a write of 1, set by a capture of the held bit, a capture winning
# Bit 6 of the write data was unread in the base, so it gets its port buffer here.
lappend patch_gates \
  pwdata6_buffer buf {A pwdata6} \
  capture xor2 {A request_sync_n B ack_n} \
  hold_value inv {A hold_n} \
  sticky_kept aoi21 {A1 status_write A2 pwdata6_buffer B sticky_n} \
  sticky_hold_n aoi21 {A1 capture A2 hold_value B sticky_kept} \
  sticky_next nor2 {A sticky_hold_n B prst}

# read data: STATUS bit 6, and ID bits 8 and 9 for revision 2
lappend patch_gates \
  sticky_live nor2 {A sticky_n B prst} \
  sticky_live_n inv {A sticky_live} \
  prdata6_old_n inv {A prdata6_old} \
  prdata6_next oai21 {A1 select_status_n A2 sticky_live_n B prdata6_old_n} \
  prdata8_old_n inv {A prdata8_old} \
  prdata8_next nor2 {A prdata8_old_n B select_id} \
  prdata9_old_n inv {A prdata9_old} \
  prdata9_next oai21 {A1 prst A2 select_id_n B prdata9_old_n}

# flops: name, D, clock, the register whose chain place it follows, and its QN net, named after the RTL register
# with _n, since it carries the complement;
# the later of two flops after one register takes the place next to it
set patch_flops {
  event {event_next gather_clock u_output.stall$_SDFF_PP0_ event_overflow_n event_n}
  gather {gather_next gather_clock u_output.stall$_SDFF_PP0_ u_regs.error_gather_n[6] gather_n}
  hold {hold_next hold_clock u_regs.status_hold_errors[5]$_DFF_P_ u_regs.status_hold_errors_n[6] hold_n}
  sticky {sticky_next sticky_clock u_regs.status_sticky[5]$_SDFF_PP0_ u_regs.status_sticky_n[6] sticky_n}
}

# register inputs that move to a patch net
set patch_rewires {
  u_regs.apb_prdata[6]$_SDFF_PP0_ D prdata6_next
  u_regs.apb_prdata[8]$_SDFF_PP0_ D prdata8_next
  u_regs.apb_prdata[9]$_SDFF_PP0_ D prdata9_next
}
