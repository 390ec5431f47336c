tb/models/fakeram_256x64.v
tb/models/fakeram_256x128.v
tests/parent_buffer/fakeram_tb.sv
