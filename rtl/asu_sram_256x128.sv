// Plane bank wrapper

module asu_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_launched;
  logic         capture_clk;

  fakeram_256x128 u_sram (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  // remember a launched read
  always_ff @(posedge clk) begin
    if (rst)
      read_launched <= 1'b0;
    else
      read_launched <= read_enable;
  end

  // capture the row in the cycle after its read and hold it until the next one
  // The macro output is valid for that cycle only, so the capture never waits
  // for the stall.
  asu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_launched),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    read_data <= macro_data;

endmodule
