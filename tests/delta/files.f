tb/models/ICGx1_ASAP7_75t_L.v
rtl/asu_clock_gate.sv
rtl/asu_fp_sub.sv
rtl/asu_delta.sv
tests/delta/asu_delta_unit_tb.sv
