// Radix-4 Booth encoder for a lane multiplier

module asu_booth_encode (
  input  logic [31:0]             value,
  output asu_pkg::booth_operand_t operand
);

  localparam int DIGITS = asu_pkg::BOOTH_DIGITS;

  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        exponent_zero;
  logic        exponent_max;
  logic [23:0] significand;
  logic [26:0] window;

  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign exponent_zero = (exponent == 8'd0);
  assign exponent_max = (exponent == 8'd255);

  // flush denormals to a zero significand
  assign significand = exponent_zero ? 24'd0 : {1'b1, fraction};

  // two zero bits above, the implied zero below
  assign window = {2'b00, significand, 1'b0};

  always_comb begin
    operand.sign = value[31];
    operand.exponent = exponent;
    operand.is_zero = exponent_zero;
    operand.is_inf = exponent_max & ~|fraction;
    operand.is_nan = exponent_max & |fraction;
    for (int i = 0; i < DIGITS; i++) begin
      operand.one[i] = window[2*i+1] ^ window[2*i];
      operand.two[i] = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                     | (~window[2*i+2] & window[2*i+1] & window[2*i]);
      operand.neg[i] = window[2*i+2] & ~(window[2*i+1] & window[2*i]);
    end
  end

endmodule
