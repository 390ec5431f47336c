// Leading-digit count and normalizing shift

module asu_lane_normalize (
  input  logic [128:0] total,
  output logic         uniform,
  output logic [6:0]   count,
  output logic [127:0] coarse
);

  // Bits that differ from their upper neighbour mark the leading digit of
  // either sign, so the count needs no complement of a negative total.
  logic [127:0] differ;

  assign differ = total[128:1] ^ total[127:0];
  assign uniform = ~|differ;

  // count in a binary tree, the most significant group first
  logic [7:0][127:0]      group_zero;
  logic [7:0][127:0][6:0] group_count;

  always_comb begin
    group_zero = '0;
    group_count = '0;
    for (int g = 0; g < 128; g++)
      group_zero[0][g] = ~differ[127 - g];
    for (int level = 1; level < 8; level++) begin
      for (int g = 0; g < (128 >> level); g++) begin
        group_zero[level][g] = group_zero[level - 1][2 * g] & group_zero[level - 1][2 * g + 1];
        if (group_zero[level - 1][2 * g])
          group_count[level][g] = group_count[level - 1][2 * g + 1] | 7'(1 << (level - 1));
        else
          group_count[level][g] = group_count[level - 1][2 * g];
      end
    end
  end

  assign count = group_count[7][0];

  // Shift by 64 here, because its count bit settles first. The rounding
  // stage takes the other six steps.
  assign coarse = count[6] ? {total[63:0], 64'd0} : total[127:0];

endmodule
