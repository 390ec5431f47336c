// Reset synchronizer

module asu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  // sample the reset for assertion and release
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  // bypass the flops in test mode so that scan controls the reset
  // The bypass is one kit cell because synthesis otherwise merges it into a
  // mux with a consensus term, through which the raw port still reaches
  // every register when test_mode is held at 0.
  logic port_reset;
  logic held_reset;
  logic functional;

  assign port_reset = ~rst_n_async;
  assign held_reset = ~second_stage;
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (held_reset),
    .Y  (rst)
  );

endmodule
