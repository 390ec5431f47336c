// FP32 subtractor

module asu_fp_sub (
  input  logic        clk,
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic [31:0] difference
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // classify
  logic a_sign;
  logic b_sign;
  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_sign = minuend[31];
  assign b_sign = ~subtrahend[31];
  assign a_zero = (minuend[30:23] == 8'd0);
  assign b_zero = (subtrahend[30:23] == 8'd0);
  assign a_max = (minuend[30:23] == 8'hFF);
  assign b_max = (subtrahend[30:23] == 8'hFF);
  assign a_nan = a_max & |minuend[22:0];
  assign b_nan = b_max & |subtrahend[22:0];
  assign a_inf = a_max & ~|minuend[22:0];
  assign b_inf = b_max & ~|subtrahend[22:0];

  // pick the special result
  logic        special;
  logic [31:0] special_result;

  always_comb begin
    special = 1'b1;
    special_result = QUIET_NAN;
    if (a_nan | b_nan)
      special_result = QUIET_NAN;
    else if (a_inf & b_inf)
      special_result = (a_sign == b_sign) ? {a_sign, 8'hFF, 23'd0} : QUIET_NAN;
    else if (a_inf)
      special_result = {a_sign, 8'hFF, 23'd0};
    else if (b_inf)
      special_result = {b_sign, 8'hFF, 23'd0};
    else if (a_zero & b_zero)
      special_result = {a_sign & b_sign, 31'd0};
    else if (b_zero)
      special_result = minuend;
    else if (a_zero)
      special_result = {b_sign, subtrahend[30:0]};
    else
      special = 1'b0;
  end

  // order the operands by magnitude
  logic        a_larger;
  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [22:0] large_fraction;
  logic [22:0] small_fraction;
  logic        large_sign;
  logic        small_sign;
  logic [7:0]  exponent_gap;

  assign a_larger = (minuend[30:0] >= subtrahend[30:0]);
  assign large_exponent = a_larger ? minuend[30:23] : subtrahend[30:23];
  assign small_exponent = a_larger ? subtrahend[30:23] : minuend[30:23];
  assign large_fraction = a_larger ? minuend[22:0] : subtrahend[22:0];
  assign small_fraction = a_larger ? subtrahend[22:0] : minuend[22:0];
  assign large_sign = a_larger ? a_sign : b_sign;
  assign small_sign = a_larger ? b_sign : a_sign;
  assign exponent_gap = large_exponent - small_exponent;

  // stage 1 registers
  logic        s1_special;
  logic [31:0] s1_special_result;
  logic        s1_subtract;
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [22:0] s1_large;
  logic [22:0] s1_small;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    s1_special <= special;
    s1_special_result <= special_result;
    s1_subtract <= large_sign ^ small_sign;
    s1_sign <= large_sign;
    s1_exponent <= large_exponent;
    s1_large <= large_fraction;
    s1_small <= small_fraction;
    s1_shift <= (exponent_gap > 8'd31) ? 5'd31 : exponent_gap[4:0];
  end

  // align the smaller significand with guard, round and sticky bits
  logic [53:0] small_shifted;
  logic [26:0] small_aligned;
  logic [27:0] large_wide;
  logic [27:0] total;

  assign small_shifted = {1'b1, s1_small, 3'b000, 27'd0} >> s1_shift;
  assign small_aligned = {small_shifted[53:28], small_shifted[27] | |small_shifted[26:0]};

  // add or subtract the aligned significands
  assign large_wide = {2'b01, s1_large, 3'b000};
  assign total = s1_subtract ? (large_wide - {1'b0, small_aligned}) : (large_wide + {1'b0, small_aligned});

  // stage 2 registers
  logic        s2_special;
  logic [31:0] s2_special_result;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;

  always_ff @(posedge clk) begin
    s2_special <= s1_special;
    s2_special_result <= s1_special_result;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_total <= total;
  end

  // count leading zeros below the carry bit
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 27; i++)
      if (s2_total[i])
        leading_zeros = 5'(26 - i);
  end

  // normalize
  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  assign normalized = s2_total[26:0] << leading_zeros;

  always_comb begin
    if (s2_total[27]) begin
      significand = s2_total[27:4];
      guard = s2_total[3];
      sticky = |s2_total[2:0];
      exponent = {2'b00, s2_exponent} + 10'd1;
    end else begin
      significand = normalized[26:3];
      guard = normalized[2];
      sticky = |normalized[1:0];
      exponent = {2'b00, s2_exponent} - {5'd0, leading_zeros};
    end
  end

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;
  logic [9:0]  final_exponent;

  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign final_exponent = exponent + {9'd0, rounded[24]};

  // overflow, flush and exact zero
  logic [31:0] result;

  always_comb begin
    if (s2_special)
      result = s2_special_result;
    else if (s2_total == 28'd0)
      result = 32'd0;
    else if (final_exponent[9])
      result = {s2_sign, 31'd0};
    else if (final_exponent == 10'd0)
      result = {s2_sign, 31'd0};
    else if (final_exponent >= 10'd255)
      result = {s2_sign, 8'hFF, 23'd0};
    else
      result = {s2_sign, final_exponent[7:0], fraction};
  end

  // stage 3 register
  always_ff @(posedge clk)
    difference <= result;

endmodule
