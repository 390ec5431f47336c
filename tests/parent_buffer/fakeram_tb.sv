// Fakeram model testbench

module fakeram_tb;

  localparam int CYCLES = 20000;
  localparam int MISMATCH_LIMIT = 20;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [63:0]  narrow_out;
  logic [127:0] wide_out;

  fakeram_256x64 u_narrow (
    .rd_out  (narrow_out),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x128 u_wide (
    .rd_out  (wide_out),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #0.5 clk = ~clk;

  logic [127:0] memory [256];
  bit           known [256];
  logic [127:0] expected;
  bit           expected_known;
  bit           expected_unknown;
  bit           four_state;
  logic         probe = 1'bx;
  int           passed = 0;
  int           failed = 0;

  task automatic check(string name, logic [127:0] got, logic [127:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MISMATCH_LIMIT)
        $display("FAIL %s at %0t: expected %h got %h", name, $time, want, got);
    end
  endtask

  // compare both outputs with the word the last edge should give
  task automatic check_read();
    if (expected_unknown && four_state) begin
      check("narrow X", 128'($isunknown(narrow_out)), 128'd1);
      check("wide X", 128'($isunknown(wide_out)), 128'd1);
    end else if (expected_known) begin
      check("narrow", 128'(narrow_out), 128'(expected[63:0]));
      check("wide", wide_out, expected);
    end
  endtask

  // apply one access and model it
  task automatic access(logic enable, logic write, logic [7:0] row, logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    address = row;
    write_data = data;
    @(posedge clk);
    expected_unknown = !enable;
    expected_known = enable && !$isunknown(row) && known[row];
    expected = memory[row];
    if (enable && write && $isunknown(row)) begin
      foreach (known[r])
        known[r] = 1'b0;
    end else if (enable && write) begin
      memory[row] = data;
      known[row] = 1'b1;
    end
    @(negedge clk);
    check_read();
  endtask

  initial begin
    four_state = $isunknown(probe);
    $display("fakeram model test, %0s simulation", four_state ? "four-state" : "two-state");
    foreach (known[r])
      known[r] = 1'b0;

    // overwrite, not OR: 1.0 then 2.0 must read back 2.0
    access(1'b1, 1'b1, 8'd7, 128'h3F80_0000);
    access(1'b1, 1'b1, 8'd7, 128'h4000_0000);
    access(1'b1, 1'b0, 8'd7, '0);
    check("overwrite", 128'(narrow_out), 128'h4000_0000);

    // read before write on one address gives the old word
    access(1'b1, 1'b1, 8'd7, 128'h1234);
    check("read before write", 128'(narrow_out), 128'h4000_0000);

    // random accesses
    repeat (CYCLES)
      access($urandom_range(99) < 80, $urandom_range(1), 8'($urandom),
             {$urandom, $urandom, $urandom, $urandom});
    $display("random accesses done, %0d failed so far", failed);

    // a write with an unknown address loses every word
    if (four_state) begin
      access(1'b1, 1'b1, 8'bx, '1);
      access(1'b1, 1'b0, 8'd9, '0);
      check("lost narrow", 128'($isunknown(narrow_out)), 128'd1);
      check("lost wide", 128'($isunknown(wide_out)), 128'd1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fakeram model test failed");
    $finish;
  end

endmodule
