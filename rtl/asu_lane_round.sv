// Lane rounding and result packing

module asu_lane_round (
  input  logic [127:0] coarse,
  input  logic [5:0]   fine_shift,
  input  logic         negative,
  input  logic         sticky,
  input  logic [11:0]  exponent,
  input  logic         zero,
  input  logic         bypass,
  input  logic [31:0]  bypass_result,
  output logic [31:0]  result
);

  // finish the normalizing shift
  logic [127:0] normalized;

  assign normalized = coarse << fine_shift;

  // A negative total was shifted without its complement. The magnitude is
  // the inverted word plus one, and that one is added here below the guard
  // bit, together with the rounding increment. Field bits below the window
  // count as low bits, so a nonzero sticky bit takes the one.
  logic        low_nonzero;
  logic        carry_guard;
  logic        guard_inverted;
  logic        guard;
  logic        carry_significand;
  logic [23:0] significand;

  assign low_nonzero = (|normalized[102:0]) | sticky;
  assign carry_guard = negative & ~low_nonzero;
  assign guard_inverted = normalized[103] ^ negative;
  assign guard = guard_inverted ^ carry_guard;
  assign carry_significand = guard_inverted & carry_guard;
  assign significand = normalized[127:104] ^ {24{negative}};

  // round to nearest even
  logic        increment;
  logic [24:0] rounded;
  logic [11:0] result_exponent;
  logic        overflow;
  logic        underflow;

  assign increment = carry_significand | (guard & (low_nonzero | significand[0]));
  assign rounded = {1'b0, significand} + {24'd0, increment};

  // a carry out of the significand leaves the fraction zero
  assign result_exponent = exponent + {11'd0, rounded[24]};
  assign overflow = ~result_exponent[11] & (result_exponent[10:0] >= 11'd255);
  assign underflow = result_exponent[11] | (result_exponent == 12'd0);

  always_comb begin
    if (bypass)
      result = bypass_result;
    else if (zero)
      result = 32'd0;
    else if (overflow)
      result = {negative, 8'hFF, 23'd0};
    else if (underflow)
      result = {negative, 31'd0};
    else
      result = {negative, result_exponent[7:0], rounded[22:0]};
  end

endmodule
