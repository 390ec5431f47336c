// Booth partial-product rows of one product

module asu_lane_booth_rows #(
  parameter int WIDTH = 24,
  parameter int OFFSET = 76,
  parameter int FIELD = 152
) (
  input  logic [WIDTH-1:0]   multiplicand,
  input  logic [12:0]        neg,
  input  logic [12:0]        one,
  input  logic [12:0]        two,
  output logic [12:0][FIELD-1:0] rows,
  output logic               last_neg
);

  localparam int DIGITS = 13;
  localparam int SPAN = WIDTH + 2;

  logic [DIGITS-1:0][WIDTH:0]  pick;
  logic [DIGITS-1:0][SPAN-1:0] part;

  // select 0, 1 or 2 times the multiplicand and invert for negative digits
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      pick[i] = ({(WIDTH + 1){one[i]}} & {1'b0, multiplicand})
              | ({(WIDTH + 1){two[i]}} & {multiplicand, 1'b0});
      part[i] = {~neg[i], pick[i] ^ {(WIDTH + 1){neg[i]}}};
    end
  end

  // Place each row at its weight. The increment of a negative digit goes
  // into the free bits below the next row.
  always_comb begin
    rows = '0;
    for (int i = 0; i < DIGITS; i++)
      rows[i][OFFSET + 2 * i +: SPAN] = part[i];
    for (int i = 1; i < DIGITS; i++)
      rows[i][OFFSET + 2 * i - 2] = neg[i - 1];
  end

  assign last_neg = neg[DIGITS - 1];

endmodule
