// Row-wide 4:2 compressor

module asu_lane_compress42 #(
  parameter int WIDTH = 102
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] across;
  logic [WIDTH-1:0] carry_in;
  logic [WIDTH-1:0] mixed;
  logic [WIDTH-1:0] upper;

  // first full adder, its carry goes to the next column
  assign partial = in0 ^ in1 ^ in2;
  assign across = (in0 & in1) | (in0 & in2) | (in1 & in2);
  assign carry_in = {across[WIDTH-2:0], 1'b0};

  // second full adder, the carry-in arrives late
  assign mixed = partial ^ in3;
  assign sum = mixed ^ carry_in;
  assign upper = (mixed & carry_in) | (~mixed & in3);
  assign carry = {upper[WIDTH-2:0], 1'b0};

endmodule
