// Extrapolation lane

module asu_lane #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  asu_pkg::lane_operands_t in_operands,
  input  logic [TAG_WIDTH-1:0]    in_tag,
  output logic                    out_valid,
  output logic [31:0]             out_result,
  output logic [TAG_WIDTH-1:0]    out_tag
);

  // Clock every lane register through one gate. Reset also opens it, so the
  // valid bits clear while the pipeline is stalled.
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = advance | rst;

  asu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // valid and tag through the stages
  logic                 s0_valid;
  logic                 s1_valid;
  logic                 s2_valid;
  logic                 s3_valid;
  logic                 s4_valid;
  logic [TAG_WIDTH-1:0] s0_tag;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic [TAG_WIDTH-1:0] s4_tag;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s0_tag <= in_tag;
    s1_tag <= s0_tag;
    s2_tag <= s1_tag;
    s3_tag <= s2_tag;
    s4_tag <= s3_tag;
  end

  // stage 0: operand register
  asu_pkg::lane_operands_t s0_operands;

  always_ff @(posedge gated_clk)
    s0_operands <= in_operands;

  // stage 1: classification, exponents, term places and multiplicand placement
  logic [12:0] prepare_big_neg;
  logic [12:0] prepare_big_one;
  logic [12:0] prepare_big_two;
  logic [23:0] prepare_big_multiplicand;
  logic [12:0] prepare_small_neg;
  logic [12:0] prepare_small_one;
  logic [12:0] prepare_small_two;
  logic [99:0] prepare_small_multiplicand;
  logic [23:0] prepare_addend_significand;
  logic        prepare_addend_sign;
  logic [6:0]  prepare_addend_shift;
  logic [9:0]  prepare_exponent_base;
  logic [10:0] prepare_correction;
  logic        prepare_bypass;
  logic [31:0] prepare_bypass_result;

  asu_lane_prepare u_prepare (
    .operands           (s0_operands),
    .big_neg            (prepare_big_neg),
    .big_one            (prepare_big_one),
    .big_two            (prepare_big_two),
    .big_multiplicand   (prepare_big_multiplicand),
    .small_neg          (prepare_small_neg),
    .small_one          (prepare_small_one),
    .small_two          (prepare_small_two),
    .small_multiplicand (prepare_small_multiplicand),
    .addend_significand (prepare_addend_significand),
    .addend_sign        (prepare_addend_sign),
    .addend_shift       (prepare_addend_shift),
    .exponent_base      (prepare_exponent_base),
    .correction         (prepare_correction),
    .bypass             (prepare_bypass),
    .bypass_result      (prepare_bypass_result)
  );

  logic [12:0] s1_big_neg;
  logic [12:0] s1_big_one;
  logic [12:0] s1_big_two;
  logic [23:0] s1_big_multiplicand;
  logic [12:0] s1_small_neg;
  logic [12:0] s1_small_one;
  logic [12:0] s1_small_two;
  logic [99:0] s1_small_multiplicand;
  logic [23:0] s1_addend_significand;
  logic        s1_addend_sign;
  logic [6:0]  s1_addend_shift;
  logic [9:0]  s1_exponent_base;
  logic [10:0] s1_correction;
  logic        s1_bypass;
  logic [31:0] s1_bypass_result;

  always_ff @(posedge gated_clk) begin
    s1_big_neg <= prepare_big_neg;
    s1_big_one <= prepare_big_one;
    s1_big_two <= prepare_big_two;
    s1_big_multiplicand <= prepare_big_multiplicand;
    s1_small_neg <= prepare_small_neg;
    s1_small_one <= prepare_small_one;
    s1_small_two <= prepare_small_two;
    s1_small_multiplicand <= prepare_small_multiplicand;
    s1_addend_significand <= prepare_addend_significand;
    s1_addend_sign <= prepare_addend_sign;
    s1_addend_shift <= prepare_addend_shift;
    s1_exponent_base <= prepare_exponent_base;
    s1_correction <= prepare_correction;
    s1_bypass <= prepare_bypass;
    s1_bypass_result <= prepare_bypass_result;
  end

  // stage 2: addend placement, partial products and all four compressor levels
  logic [151:0]      addend_wide;
  logic [151:0]      addend_row;
  logic [3:0][151:0] tree_rows;

  // Every term lies whole inside the 152-bit field, so the sum is exact.
  assign addend_wide = {128'd0, s1_addend_significand} << s1_addend_shift;
  assign addend_row = addend_wide ^ {152{s1_addend_sign}};

  asu_lane_tree u_tree (
    .big_neg            (s1_big_neg),
    .big_one            (s1_big_one),
    .big_two            (s1_big_two),
    .big_multiplicand   (s1_big_multiplicand),
    .small_neg          (s1_small_neg),
    .small_one          (s1_small_one),
    .small_two          (s1_small_two),
    .small_multiplicand (s1_small_multiplicand),
    .addend_row         (addend_row),
    .addend_negative    (s1_addend_sign),
    .rows               (tree_rows)
  );

  logic [151:0]      final_sum;
  logic [151:0]      final_carry;

  asu_lane_compress42 #(
    .WIDTH (152)
  ) u_final (
    .in0   (tree_rows[0]),
    .in1   (tree_rows[1]),
    .in2   (tree_rows[2]),
    .in3   (tree_rows[3]),
    .sum   (final_sum),
    .carry (final_carry)
  );

  logic [151:0]      s2_sum;
  logic [151:0]      s2_carry;
  logic [9:0]        s2_exponent_base;
  logic [11:0]       s2_exponent_moved;
  logic              s2_bypass;
  logic [31:0]       s2_bypass_result;

  always_ff @(posedge gated_clk) begin
    s2_sum <= final_sum;
    s2_carry <= final_carry;
    s2_exponent_base <= s1_exponent_base;
    s2_exponent_moved <= {{2{s1_exponent_base[9]}}, s1_exponent_base} - {1'b0, s1_correction};
    s2_bypass <= s1_bypass;
    s2_bypass_result <= s1_bypass_result;
  end

  // stage 3: the add in four carry-select parts
  logic [37:0]      low_total;
  logic             low_carry;
  logic [2:0][37:0] part_total_carry_zero;
  logic [2:0][37:0] part_total_carry_one;
  logic [2:0]       part_carry_zero;
  logic [2:0]       part_carry_one;
  logic             third_carry_low_zero;
  logic             third_carry_low_one;

  // Split the add at field bits 38, 76 and 114. Every upper part is added
  // with and without a carry in, and the carry into the top part is chosen
  // here for either low carry, so that stage 4 selects every part by the
  // low carry alone.
  assign {low_carry, low_total} = {1'b0, s2_sum[37:0]} + {1'b0, s2_carry[37:0]};

  for (genvar part = 0; part < 3; part++) begin : g_part
    assign {part_carry_zero[part], part_total_carry_zero[part]} =
      {1'b0, s2_sum[38 * part + 38 +: 38]} + {1'b0, s2_carry[38 * part + 38 +: 38]};
    assign {part_carry_one[part], part_total_carry_one[part]} =
      {1'b0, s2_sum[38 * part + 38 +: 38]} + {1'b0, s2_carry[38 * part + 38 +: 38]} + 39'd1;
  end

  assign third_carry_low_zero = part_carry_zero[0] ? part_carry_one[1] : part_carry_zero[1];
  assign third_carry_low_one = part_carry_one[0] ? part_carry_one[1] : part_carry_zero[1];

  logic [14:0]      s3_low_total;
  logic             s3_low_sticky;
  logic             s3_low_carry;
  logic [2:0][37:0] s3_part_total_carry_zero;
  logic [2:0][37:0] s3_part_total_carry_one;
  logic             s3_second_carry_zero;
  logic             s3_second_carry_one;
  logic             s3_third_carry_zero;
  logic             s3_third_carry_one;
  logic [9:0]       s3_exponent_base;
  logic [11:0]      s3_exponent_moved;
  logic             s3_bypass;
  logic [31:0]      s3_bypass_result;

  // Field bits below 23 lie under the window and leave only their sticky bit.
  always_ff @(posedge gated_clk) begin
    s3_low_total <= low_total[37:23];
    s3_low_sticky <= |low_total[22:0];
    s3_low_carry <= low_carry;
    s3_part_total_carry_zero <= part_total_carry_zero;
    s3_part_total_carry_one <= part_total_carry_one;
    s3_second_carry_zero <= part_carry_zero[0];
    s3_second_carry_one <= part_carry_one[0];
    s3_third_carry_zero <= third_carry_low_zero;
    s3_third_carry_one <= third_carry_low_one;
    s3_exponent_base <= s2_exponent_base;
    s3_exponent_moved <= s2_exponent_moved;
    s3_bypass <= s2_bypass;
    s3_bypass_result <= s2_bypass_result;
  end

  // stage 4: carry selects, leading-digit count and coarse normalizing shift
  logic         second_carry;
  logic         third_carry;
  logic [128:0] stage4_total;

  // select every part by the low carry
  assign second_carry = s3_low_carry ? s3_second_carry_one : s3_second_carry_zero;
  assign third_carry = s3_low_carry ? s3_third_carry_one : s3_third_carry_zero;
  assign stage4_total = {third_carry ? s3_part_total_carry_one[2] : s3_part_total_carry_zero[2],
                         second_carry ? s3_part_total_carry_one[1] : s3_part_total_carry_zero[1],
                         s3_low_carry ? s3_part_total_carry_one[0] : s3_part_total_carry_zero[0],
                         s3_low_total};

  logic         normalize_uniform;
  logic [6:0]   normalize_count;
  logic [127:0] normalize_coarse;

  asu_lane_normalize u_normalize (
    .total   (stage4_total),
    .uniform (normalize_uniform),
    .count   (normalize_count),
    .coarse  (normalize_coarse)
  );

  logic [127:0] s4_coarse;
  logic [5:0]   s4_fine_shift;
  logic         s4_negative;
  logic         s4_sticky;
  logic [11:0]  s4_exponent;
  logic         s4_zero;
  logic         s4_bypass;
  logic [31:0]  s4_bypass_result;

  // A leading digit at count 100 or more lies in a term that was moved up,
  // so the exponent takes off the move as well. Both exponents are formed
  // beside the count and the count selects one.
  logic [11:0] exponent_plain;
  logic [11:0] exponent_moved;

  assign exponent_plain = {{2{s3_exponent_base[9]}}, s3_exponent_base} - {5'd0, normalize_count};
  assign exponent_moved = s3_exponent_moved - {5'd0, normalize_count};

  always_ff @(posedge gated_clk) begin
    s4_coarse <= normalize_coarse;
    s4_fine_shift <= normalize_count[5:0];
    s4_negative <= stage4_total[128];
    s4_sticky <= s3_low_sticky;
    s4_exponent <= (normalize_count >= 7'd100) ? exponent_moved : exponent_plain;
    s4_zero <= normalize_uniform & ~stage4_total[128] & ~s3_low_sticky;
    s4_bypass <= s3_bypass;
    s4_bypass_result <= s3_bypass_result;
  end

  // stage 5: fine normalizing shift, rounding and result, registered outside the lane
  asu_lane_round u_round (
    .coarse        (s4_coarse),
    .fine_shift    (s4_fine_shift),
    .negative      (s4_negative),
    .sticky        (s4_sticky),
    .exponent      (s4_exponent),
    .zero          (s4_zero),
    .bypass        (s4_bypass),
    .bypass_result (s4_bypass_result),
    .result        (out_result)
  );

  assign out_valid = s4_valid;
  assign out_tag = s4_tag;

endmodule
