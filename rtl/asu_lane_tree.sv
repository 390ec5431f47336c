// Partial-product and addend compressor tree

module asu_lane_tree (
  input  logic [12:0]       big_neg,
  input  logic [12:0]       big_one,
  input  logic [12:0]       big_two,
  input  logic [23:0]       big_multiplicand,
  input  logic [12:0]       small_neg,
  input  logic [12:0]       small_one,
  input  logic [12:0]       small_two,
  input  logic [99:0]       small_multiplicand,
  input  logic [151:0]      addend_row,
  input  logic              addend_negative,
  output logic [3:0][151:0] rows
);

  localparam int DIGITS = 13;
  localparam int BIG_WIDTH = 24;
  localparam int FIELD = 152;
  localparam int BIG_OFFSET = 76;
  localparam int SMALL_WIDTH = 100;
  localparam int SMALL_OFFSET = 0;

  // Each row holds its sign bit inverted, which counts one unit too many at
  // the sign position. This constant takes those units away for all rows.
  function automatic logic [FIELD-1:0] sign_correction();
    logic [FIELD-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total + (FIELD'(1) << (BIG_OFFSET + BIG_WIDTH + 1 + 2 * i));
      total = total + (FIELD'(1) << (SMALL_OFFSET + SMALL_WIDTH + 1 + 2 * i));
    end
    return ~total + FIELD'(1);
  endfunction

  localparam logic [FIELD-1:0] SIGN_CORRECTION = sign_correction();

  // partial products
  logic [12:0][FIELD-1:0] big_rows;
  logic [12:0][FIELD-1:0] small_rows;
  logic               big_last_neg;
  logic               small_last_neg;

  asu_lane_booth_rows #(
    .WIDTH  (BIG_WIDTH),
    .OFFSET (BIG_OFFSET),
    .FIELD  (FIELD)
  ) u_big_rows (
    .multiplicand (big_multiplicand),
    .neg          (big_neg),
    .one          (big_one),
    .two          (big_two),
    .rows         (big_rows),
    .last_neg     (big_last_neg)
  );

  asu_lane_booth_rows #(
    .WIDTH  (SMALL_WIDTH),
    .OFFSET (SMALL_OFFSET),
    .FIELD  (FIELD)
  ) u_small_rows (
    .multiplicand (small_multiplicand),
    .neg          (small_neg),
    .one          (small_one),
    .two          (small_two),
    .rows         (small_rows),
    .last_neg     (small_last_neg)
  );

  // put the last increments and the addend's increment in free constant bits
  logic [FIELD-1:0] constant_row;

  always_comb begin
    constant_row = SIGN_CORRECTION;
    constant_row[SMALL_OFFSET + 2 * (DIGITS - 1)] = small_last_neg;
    constant_row[BIG_OFFSET + 2 * (DIGITS - 1)] = big_last_neg;
    constant_row[0] = addend_negative;
  end

  // level 1: 24 product rows to 12
  logic [13:0][FIELD-1:0] level1;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    asu_lane_compress42 #(.WIDTH (FIELD)) u_small (
      .in0   (small_rows[4 * g]),
      .in1   (small_rows[4 * g + 1]),
      .in2   (small_rows[4 * g + 2]),
      .in3   (small_rows[4 * g + 3]),
      .sum   (level1[2 * g]),
      .carry (level1[2 * g + 1])
    );

    asu_lane_compress42 #(.WIDTH (FIELD)) u_big (
      .in0   (big_rows[4 * g]),
      .in1   (big_rows[4 * g + 1]),
      .in2   (big_rows[4 * g + 2]),
      .in3   (big_rows[4 * g + 3]),
      .sum   (level1[2 * g + 6]),
      .carry (level1[2 * g + 7])
    );
  end

  // The last rows, the constant and the addend make one more group. Its
  // pair skips level 2, which gives the addend shifter one level of time.
  asu_lane_compress42 #(.WIDTH (FIELD)) u_addend (
    .in0   (constant_row),
    .in1   (small_rows[12]),
    .in2   (big_rows[12]),
    .in3   (addend_row),
    .sum   (level1[12]),
    .carry (level1[13])
  );

  // level 2: 12 rows to 6, the addend pair passes
  logic [7:0][FIELD-1:0] level2;

  for (genvar g = 0; g < 3; g++) begin : g_level2
    asu_lane_compress42 #(.WIDTH (FIELD)) u_compress (
      .in0   (level1[4 * g]),
      .in1   (level1[4 * g + 1]),
      .in2   (level1[4 * g + 2]),
      .in3   (level1[4 * g + 3]),
      .sum   (level2[2 * g]),
      .carry (level2[2 * g + 1])
    );
  end

  assign level2[6] = level1[12];
  assign level2[7] = level1[13];

  // level 3: 8 rows to 4, the lane's last 4:2 level follows
  for (genvar g = 0; g < 2; g++) begin : g_level3
    asu_lane_compress42 #(.WIDTH (FIELD)) u_compress (
      .in0   (level2[4 * g]),
      .in1   (level2[4 * g + 1]),
      .in2   (level2[4 * g + 2]),
      .in3   (level2[4 * g + 3]),
      .sum   (rows[2 * g]),
      .carry (rows[2 * g + 1])
    );
  end

endmodule
