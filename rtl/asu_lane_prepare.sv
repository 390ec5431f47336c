// Lane operand preparation

module asu_lane_prepare (
  input  asu_pkg::lane_operands_t operands,
  output logic [12:0]             big_neg,
  output logic [12:0]             big_one,
  output logic [12:0]             big_two,
  output logic [23:0]             big_multiplicand,
  output logic [12:0]             small_neg,
  output logic [12:0]             small_one,
  output logic [12:0]             small_two,
  output logic [49:0]             small_multiplicand,
  output logic                    small_sticky,
  output logic [23:0]             addend_significand,
  output logic                    addend_sign,
  output logic [6:0]              addend_shift,
  output logic                    addend_lost,
  output logic [9:0]              exponent_base,
  output logic                    bypass,
  output logic [31:0]             bypass_result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  asu_pkg::booth_operand_t u;
  asu_pkg::booth_operand_t v;

  logic [31:0] a0;
  logic [31:0] d1;
  logic [31:0] d2;

  assign a0 = operands.a0;
  assign d1 = operands.d1;
  assign d2 = operands.d2;
  assign u = operands.u;
  assign v = operands.v;

  // classify a0, d1 and d2
  logic a0_zero;
  logic a0_inf;
  logic a0_nan;
  logic d1_zero;
  logic d1_inf;
  logic d1_nan;
  logic d2_zero;
  logic d2_inf;
  logic d2_nan;

  assign a0_zero = (a0[30:23] == 8'd0);
  assign a0_inf = (a0[30:23] == 8'd255) & ~|a0[22:0];
  assign a0_nan = (a0[30:23] == 8'd255) & |a0[22:0];
  assign d1_zero = (d1[30:23] == 8'd0);
  assign d1_inf = (d1[30:23] == 8'd255) & ~|d1[22:0];
  assign d1_nan = (d1[30:23] == 8'd255) & |d1[22:0];
  assign d2_zero = (d2[30:23] == 8'd0);
  assign d2_inf = (d2[30:23] == 8'd255) & ~|d2[22:0];
  assign d2_nan = (d2[30:23] == 8'd255) & |d2[22:0];

  // product classes
  logic sign1;
  logic sign2;
  logic zero1;
  logic zero2;
  logic inf1;
  logic inf2;
  logic invalid;

  assign sign1 = u.sign ^ d1[31];
  assign sign2 = v.sign ^ d2[31];
  assign zero1 = u.is_zero | d1_zero;
  assign zero2 = v.is_zero | d2_zero;
  assign inf1 = u.is_inf | d1_inf;
  assign inf2 = v.is_inf | d2_inf;
  assign invalid = (u.is_inf & d1_zero) | (u.is_zero & d1_inf)
                 | (v.is_inf & d2_zero) | (v.is_zero & d2_inf);

  // infinite terms of each sign
  logic inf_positive;
  logic inf_negative;
  logic result_nan;
  logic result_inf;

  assign inf_positive = (inf1 & ~sign1) | (inf2 & ~sign2) | (a0_inf & ~a0[31]);
  assign inf_negative = (inf1 & sign1) | (inf2 & sign2) | (a0_inf & a0[31]);
  assign result_nan = a0_nan | d1_nan | d2_nan | u.is_nan | v.is_nan | invalid
                    | (inf_positive & inf_negative);
  assign result_inf = inf_positive | inf_negative;

  // Exponent sums and their distance. Each difference is written from the
  // four exponents, so synthesis builds it as one adder tree.
  logic [9:0] e_u;
  logic [9:0] e_d1;
  logic [9:0] e_v;
  logic [9:0] e_d2;
  logic [9:0] e_a;
  logic [9:0] diff12;
  logic [9:0] diff21;
  logic       first_big;
  logic [9:0] distance;
  logic [5:0] shift;

  assign e_u = {2'b00, u.exponent};
  assign e_d1 = {2'b00, d1[30:23]};
  assign e_v = {2'b00, v.exponent};
  assign e_d2 = {2'b00, d2[30:23]};
  assign e_a = {2'b00, a0[30:23]};
  assign diff12 = e_u + e_d1 - e_v - e_d2;
  assign diff21 = e_v + e_d2 - e_u - e_d1;
  assign first_big = zero2 | (~zero1 & ~diff12[9]);
  assign distance = first_big ? diff12 : diff21;

  // Distances of 64 and more saturate to 63. Shifts beyond 50 clear the
  // aligned multiplicand and drop bits below the field, which the sticky
  // bit takes from the distance instead.
  assign shift = distance[5:0] | {6{|distance[9:6]}};

  // Place the addend's lowest bit 24 bits below the window, at k + 24, so
  // that one left shift covers both the kept and the dropped part.
  logic [9:0] place1;
  logic [9:0] place2;
  logic [9:0] place;
  logic       addend_above;
  logic       addend_below;

  assign place1 = e_a + 10'd200 - e_u - e_d1;
  assign place2 = e_a + 10'd200 - e_v - e_d2;
  assign place = first_big ? place1 : place2;
  assign addend_below = place[9];
  assign addend_above = ~place[9] & (place[8:0] > 9'd100);

  assign addend_significand = (a0_zero | addend_below) ? 24'd0 : {1'b1, a0[22:0]};
  assign addend_sign = a0[31];
  assign addend_shift = place[6:0];
  assign addend_lost = ~a0_zero & addend_below;

  // The result exponent is E - 99 less the leading-digit count.
  assign exponent_base = first_big ? (e_u + e_d1 - 10'd99) : (e_v + e_d2 - 10'd99);

  // swap the products so that the larger comes first
  logic [23:0] d1_significand;
  logic [23:0] d2_significand;
  logic [12:0] neg1;
  logic [12:0] neg2;

  assign d1_significand = d1_zero ? 24'd0 : {1'b1, d1[22:0]};
  assign d2_significand = d2_zero ? 24'd0 : {1'b1, d2[22:0]};

  // fold the product sign into the Booth digits
  assign neg1 = (u.neg ^ {13{sign1}}) & (u.one | u.two);
  assign neg2 = (v.neg ^ {13{sign2}}) & (v.one | v.two);

  assign big_neg = first_big ? neg1 : neg2;
  assign big_one = first_big ? u.one : v.one;
  assign big_two = first_big ? u.two : v.two;
  assign big_multiplicand = first_big ? d1_significand : d2_significand;
  assign small_neg = first_big ? neg2 : neg1;
  assign small_one = first_big ? v.one : u.one;
  assign small_two = first_big ? v.two : u.two;

  // align the smaller product's multiplicand
  logic [23:0] small_significand;
  logic        small_zero;
  logic [49:0] aligned;

  assign small_significand = first_big ? d2_significand : d1_significand;
  assign small_zero = first_big ? zero2 : zero1;
  assign aligned = {small_significand, 26'd0} >> shift;
  assign small_multiplicand = aligned;

  // Count the trailing zeros of both multiplicands beside the exponent
  // arithmetic. The shift drops a nonzero bit exactly when it exceeds that
  // count plus 26, so the sticky bit needs no reduction after the shifter.
  logic [5:0] d1_trailing;
  logic [5:0] d2_trailing;
  logic [5:0] small_trailing;

  always_comb begin
    d1_trailing = 6'd24;
    d2_trailing = 6'd24;
    for (int i = 23; i >= 0; i--) begin
      if (d1_significand[i])
        d1_trailing = 6'(i);
      if (d2_significand[i])
        d2_trailing = 6'(i);
    end
  end

  assign small_trailing = first_big ? d2_trailing : d1_trailing;
  assign small_sticky = ~small_zero & (shift > small_trailing + 6'd26);

  // results that skip the datapath
  assign bypass = result_nan | result_inf | (zero1 & zero2) | (~a0_zero & addend_above);

  always_comb begin
    if (result_nan)
      bypass_result = QUIET_NAN;
    else if (result_inf)
      bypass_result = {inf_negative, 8'hFF, 23'd0};
    else if (a0_zero)
      bypass_result = 32'd0;
    else
      bypass_result = a0;
  end

endmodule
