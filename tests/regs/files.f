tb/models/ICGx1_ASAP7_75t_L.v
tb/models/AO22x1_ASAP7_75t_L.v
rtl/asu_clock_gate.sv
rtl/asu_sync.sv
rtl/asu_reset_sync.sv
rtl/asu_regs.sv
tests/regs/asu_regs_tb.sv
