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
  output logic [99:0]             small_multiplicand,
  output logic [23:0]             addend_significand,
  output logic                    addend_sign,
  output logic [6:0]              addend_shift,
  output logic [9:0]              exponent_base,
  output logic [10:0]             correction,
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

  assign e_u = {2'b00, u.exponent};
  assign e_d1 = {2'b00, d1[30:23]};
  assign e_v = {2'b00, v.exponent};
  assign e_d2 = {2'b00, d2[30:23]};
  assign e_a = {2'b00, a0[30:23]};
  assign diff12 = e_u + e_d1 - e_v - e_d2;
  assign diff21 = e_v + e_d2 - e_u - e_d1;
  assign first_big = zero2 | (~zero1 & ~diff12[9]);
  assign distance = first_big ? diff12 : diff21;

  // Places count from the larger product's lowest bit. The addend's lowest
  // bit lies at e_a - E + 150, and at e_a - E_small + 150 from the smaller
  // product's, both written from the exponents for each choice.
  logic signed [10:0] place1;
  logic signed [10:0] place2;
  logic signed [10:0] place;
  logic signed [10:0] place_small;
  logic               small_present;
  logic               addend_present;

  assign place1 = $signed({1'b0, e_a}) + 11'sd150 - $signed({1'b0, e_u}) - $signed({1'b0, e_d1});
  assign place2 = $signed({1'b0, e_a}) + 11'sd150 - $signed({1'b0, e_v}) - $signed({1'b0, e_d2});
  assign place = first_big ? place1 : place2;
  assign place_small = first_big ? place2 : place1;
  assign small_present = first_big ? ~zero2 : ~zero1;
  assign addend_present = ~a0_zero;

  // Choose how the smaller product and the addend are placed. A term far
  // below the others moves up to a fixed gap, which keeps its sign and
  // whether it is zero. Where the terms above it can cancel exactly, the gap
  // is wide enough for it to round alone, and the exponent is corrected by
  // the move when the sum's leading digit lands there. Every bound below is
  // written as a compare of place, place_small or distance with a constant.
  logic addend_above;
  logic addend_near;
  logic small_near;
  logic small_upper;
  logic distance_over_74;
  logic distance_over_50;

  assign addend_above = addend_present & (place >= 11'sd51);
  assign addend_near = addend_present & (place >= 11'sd21);
  assign small_near = small_present & ~addend_near & (distance <= 10'd3);
  assign small_upper = small_present & (~addend_present | (place_small <= 11'sd24));
  assign distance_over_74 = distance > 10'd74;
  assign distance_over_50 = distance > 10'd50;

  // smaller product and addend places for each case
  logic [6:0]         small_place_near;
  logic [6:0]         small_place_upper;
  logic [6:0]         small_place_lower;
  logic signed [10:0] addend_place_products;
  logic signed [10:0] addend_place_upper;
  logic signed [10:0] addend_place_lower;
  logic [10:0]        correction_small;
  logic [10:0]        correction_addend;

  // addend near the larger product: the smaller product stops 74 below
  assign small_place_near = distance_over_74 ? 7'd74 : distance[6:0];
  assign correction_small = distance_over_74 ? 11'(distance - 10'd74) : 11'd0;

  // products near each other: the addend stops at place -53
  assign addend_place_products = (place < -11'sd53) ? -11'sd53 : place;
  assign correction_addend = (place < -11'sd53) ? 11'(-11'sd53 - place) : 11'd0;

  // larger product alone on top, smaller product next, the addend keeping
  // its distance to it down to 3 places below its lowest bit
  assign small_place_upper = distance_over_50 ? 7'd50 : distance[6:0];

  always_comb begin
    if (distance_over_50)
      addend_place_upper = (place_small >= -11'sd26) ? place_small - 11'sd50 : -11'sd76;
    else
      addend_place_upper = (place_small >= -11'sd26) ? place : -11'sd26 - $signed({1'b0, distance});
  end

  // larger product alone on top, addend next, the smaller product keeping
  // its distance to it down to 3 places below the lower of the two
  assign addend_place_lower = (place < -11'sd26) ? -11'sd26 : place;

  always_comb begin
    if (place >= 11'sd0)
      small_place_lower = small_place_upper;
    else if (place >= -11'sd26)
      small_place_lower = (place_small <= 11'sd50) ? distance[6:0] : 7'(11'sd50 - place);
    else
      small_place_lower = (place_small <= 11'sd50) ? 7'(place_small + 11'sd26) : 7'd76;
  end

  // select the case
  logic [6:0]         small_place;
  logic signed [10:0] addend_place;

  always_comb begin
    if (addend_near) begin
      small_place = small_place_near;
      addend_place = place;
      correction = correction_small;
    end else if (small_near) begin
      small_place = distance[6:0];
      addend_place = addend_place_products;
      correction = correction_addend;
    end else if (small_upper) begin
      small_place = small_place_upper;
      addend_place = addend_place_upper;
      correction = 11'd0;
    end else begin
      small_place = small_place_lower;
      addend_place = addend_place_lower;
      correction = 11'd0;
    end
  end

  assign addend_significand = a0_zero ? 24'd0 : {1'b1, a0[22:0]};
  assign addend_sign = a0[31];
  assign addend_shift = 7'(addend_place + 11'sd76);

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

  // place the smaller product's multiplicand, whole, at field bit 76 less its place
  logic [23:0] small_significand;

  assign small_significand = first_big ? d2_significand : d1_significand;
  assign small_multiplicand = {small_significand, 76'd0} >> small_place;

  // results that skip the datapath
  assign bypass = result_nan | result_inf | (zero1 & zero2) | addend_above;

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
