tb/models/ICGx1_ASAP7_75t_L.v
rtl/asu_pkg.sv
rtl/asu_clock_gate.sv
rtl/asu_booth_encode.sv
rtl/asu_lane_prepare.sv
rtl/asu_lane_booth_rows.sv
rtl/asu_lane_compress42.sv
rtl/asu_lane_tree.sv
rtl/asu_lane_normalize.sv
rtl/asu_lane_round.sv
rtl/asu_lane.sv
tests/lane/asu_lane_unit_tb.sv
