// SRAM access checks

package fowey_asu_sram_check_pkg;

  // core reset window, for the coming edge
  bit in_reset;
  bit at_release;
  bit armed;

  // tallies
  int     srams = 0;
  int     failures = 0;
  longint edges = 0;
  longint accesses = 0;
  longint writes = 0;
  longint early_accesses = 0;
  longint early_writes = 0;
  longint early_unknown = 0;
  longint quiet_edges = 0;
  longint releases = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 6)
      $error("sram: FAIL %0.1f ns: %s", $realtime, message);
  endfunction

endpackage

// Core reset window, from rst_n as the design sees it
// The core reset passes two synchronizer flops, so the registers take their
// reset values at the third edge with rst_n low and leave them at the third
// edge after rst_n rises. The macros are held quiet from the fourth edge of a
// reset through that third edge after it, which is the cycle the reset ends.
module fowey_asu_sram_window (
  input logic clk,
  input logic rst_n
);

  import fowey_asu_sram_check_pkg::*;

  int low_edges = 0;
  int high_edges = 0;
  bit reset_acted = 1'b0;
  bit resetting = 1'b0;

  // count edges of each rst_n level
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      low_edges <= 0;
      high_edges <= high_edges + 1;
      if (resetting && high_edges + 1 == 3) begin
        resetting <= 1'b0;
        releases <= releases + 1;
      end
    end else begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      if (low_edges + 1 == 3) begin
        reset_acted <= 1'b1;
        resetting <= 1'b1;
      end
    end
    if (in_reset || at_release)
      quiet_edges <= quiet_edges + 1;
    edges <= edges + 1;
  end

  // judge the coming edge
  always_comb begin
    if (rst_n !== 1'b1) begin
      in_reset = (low_edges + 1 >= 4);
      at_release = 1'b0;
    end else begin
      in_reset = resetting && (high_edges + 1 <= 2);
      at_release = resetting && (high_edges + 1 == 3);
    end
    armed = reset_acted;
  end

  // report once at the end
  final begin
    if (failures == 0 && srams == 6 && quiet_edges > 0 && releases > 0 && accesses > 0)
      $display("sram: PASS, %0d SRAMs, %0d accesses (%0d writes), %0d edges in reset windows, %0d resets released; before the first reset acted %0d accesses (%0d writes) and %0d unknown enables",
               srams, accesses, writes, quiet_edges, releases, early_accesses, early_writes, early_unknown);
    else
      $error("sram: FAIL, %0d failures on %0d SRAMs, %0d accesses, %0d edges in reset windows, %0d resets released",
               failures, srams, accesses, quiet_edges, releases);
  end

endmodule

// Pin checks of one macro, bound into its model
module fowey_asu_sram_pins #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0]    wd_in
);

  import fowey_asu_sram_check_pkg::*;

  initial
    srams++;

  logic                    enabled;
  logic                    writing;
  logic [ADDRESS_BITS-1:0] row;
  logic [DATA_BITS-1:0]    data;
  bit                      checked;
  bit                      resetting;
  bit                      releasing;

  // Take every value as it stood before the edge. In a netlist the clock
  // reaches the macro through the clock tree, behind flops that may already
  // have switched in the same time step. $isunknown is never true in a
  // two-state simulator, so the unknown checks cost nothing there.
  always @(posedge clk) begin
    enabled = $sampled(ce_in);
    writing = $sampled(we_in);
    row = $sampled(addr_in);
    data = $sampled(wd_in);
    checked = $sampled(armed);
    resetting = $sampled(in_reset);
    releasing = $sampled(at_release);

    if (checked && $isunknown(enabled))
      fail($sformatf("%m: ce_in unknown (%b)", enabled));
    if (checked && enabled === 1'b1 && $isunknown({writing, row}))
      fail($sformatf("%m: enabled with we_in %b, addr_in %b", writing, row));
    if (checked && enabled === 1'b1 && writing === 1'b1 && $isunknown(data))
      fail($sformatf("%m: write of unknown data to row %0d", row));
    if (resetting && enabled !== 1'b0)
      fail($sformatf("%m: enabled in the core reset (ce_in %b, we_in %b, row %0d)", enabled, writing, row));
    if (releasing && enabled !== 1'b0)
      fail($sformatf("%m: enabled in the cycle the core reset ends (ce_in %b, we_in %b, row %0d)",
                     enabled, writing, row));

    if (enabled === 1'b1) begin
      accesses++;
      if (writing === 1'b1)
        writes++;
    end

    // list the accesses made before the first reset reached the registers
    if (!checked && enabled === 1'b1) begin
      early_accesses++;
      if (writing !== 1'b0)
        early_writes++;
      $display("sram: %m enabled before the reset acted, at edge %0d: we_in %b, row %0d",
               $sampled(edges) + 1, writing, row);
    end
    if (!checked && $isunknown(enabled))
      early_unknown++;
  end

endmodule

bind fakeram_256x64 fowey_asu_sram_pins #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_sram_pins (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind fakeram_256x128 fowey_asu_sram_pins #(.ADDRESS_BITS(8), .DATA_BITS(128)) u_sram_pins (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind fowey_asu_tb fowey_asu_sram_window u_sram_window (
  .clk   (clk),
  .rst_n (rst_n)
);
