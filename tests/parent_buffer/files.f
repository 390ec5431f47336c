tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram_256x64.v
rtl/asu_clock_gate.sv
rtl/asu_sram_256x64.sv
rtl/asu_parent_buffer.sv
tests/parent_buffer/parent_buffer_tb.sv
