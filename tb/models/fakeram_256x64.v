// ASAP7 fakeram 256x64 model

module fakeram_256x64 #(
  parameter BITS = 64,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8,
  parameter corrupt_mem_on_X_p = 1
) (
  output reg  [BITS-1:0]       rd_out,
  input       [ADDR_WIDTH-1:0] addr_in,
  input                        we_in,
  input       [BITS-1:0]       wd_in,
  input                        clk,
  input                        ce_in
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer i;

  // A write overwrites the word, and rd_out returns the word held before it.
  // An unknown control may have written, so every word it could reach is lost.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (corrupt_mem_on_X_p && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0 && $isunknown(addr_in))
        for (i = 0; i < WORD_DEPTH; i = i + 1)
          mem[i] <= {BITS{1'bx}};
      else if (we_in !== 1'b0)
        mem[addr_in] <= {BITS{1'bx}};
    end else begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
