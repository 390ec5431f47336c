// Delta subtractor check against the delta vectors

`timescale 1ns / 1ps

module asu_fp_sub_tb;

  logic        clk = 1'b0;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [31:0] difference;

  asu_fp_sub dut (
    .clk        (clk),
    .minuend    (minuend),
    .subtrahend (subtrahend),
    .difference (difference)
  );

  always #0.5 clk = ~clk;

  // read the vectors, skipping comment lines
  int          file;
  string       line;
  logic [95:0] vector;
  logic [31:0] expected [$];
  int          passed = 0;
  int          failed = 0;
  int          count = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/delta_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    minuend = 32'd0;
    subtrahend = 32'd0;
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() < 24 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", vector));
      @(negedge clk);
      minuend = vector[95:64];
      subtrahend = vector[63:32];
      expected.push_back(vector[31:0]);
      count++;
    end
    repeat (8) @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // compare three cycles after each operand pair
  logic [31:0] in_a [3];
  logic [31:0] in_b [3];
  int          issued = 0;
  int          checked = 0;

  always @(posedge clk) begin
    if (issued - checked >= 3 && checked < expected.size()) begin
      if (difference === expected[checked])
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $display("vector %0d: %08h - %08h gave %08h, expected %08h", checked, in_a[checked % 3], in_b[checked % 3], difference, expected[checked]);
      end
      checked++;
    end
    in_a[issued % 3] = minuend;
    in_b[issued % 3] = subtrahend;
    if (issued > 0 || expected.size() > 0)
      issued++;
  end

endmodule
