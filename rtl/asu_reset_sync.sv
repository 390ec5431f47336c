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
  assign rst = test_mode ? ~rst_n_async : ~second_stage;

endmodule
