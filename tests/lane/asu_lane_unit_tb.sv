// Lane unit testbench

module asu_lane_unit_tb;

  localparam int TAG_WIDTH = 4;
  localparam int REPORT_EVERY = 20000;
  localparam int MISMATCH_LIMIT = 20;
  localparam int IDLE_LIMIT = 1000;
  localparam int LATENCY = 5;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    advance = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    in_valid = 1'b0;
  asu_pkg::lane_operands_t in_operands;
  logic [TAG_WIDTH-1:0]    in_tag = '0;
  logic                    out_valid;
  logic [31:0]             out_result;
  logic [TAG_WIDTH-1:0]    out_tag;

  logic [31:0] drive_a0 = '0;
  logic [31:0] drive_u = '0;
  logic [31:0] drive_d1 = '0;
  logic [31:0] drive_v = '0;
  logic [31:0] drive_d2 = '0;

  always #5 clk = ~clk;

  // the scheduler's Booth encoders
  asu_booth_encode u_encode_u (
    .value   (drive_u),
    .operand (in_operands.u)
  );

  asu_booth_encode u_encode_v (
    .value   (drive_v),
    .operand (in_operands.v)
  );

  assign in_operands.a0 = drive_a0;
  assign in_operands.d1 = drive_d1;
  assign in_operands.d2 = drive_d2;

  asu_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lane (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_operands (in_operands),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_result  (out_result),
    .out_tag     (out_tag)
  );

  // vectors: a0 u d1 v d2 expected
  logic [191:0] vectors[$];

  task automatic load_vectors(input string path);
    int           file;
    string        line;
    logic [191:0] word;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 48)
        continue;
      if (line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) == 1)
        vectors.push_back(word);
    end
    $fclose(file);
  endtask

  // scoreboard and run state
  int          expected_index[$];
  longint      issue_edge[$];
  longint      edges = 0;
  int          issued = 0;
  int          checked = 0;
  int          passed = 0;
  int          failed = 0;
  logic        pending = 1'b0;
  int          idle_cycles = 0;
  int          stall_percent = 30;
  int          bubble_percent = 10;
  string       path;

  task automatic report_mismatch(input int index, input logic [31:0] got);
    logic [191:0] word;
    word = vectors[index];
    if (failed <= MISMATCH_LIMIT)
      $display("FAIL vector %0d: a0 %h u %h d1 %h v %h d2 %h expected %h got %h",
               index, word[191:160], word[159:128], word[127:96], word[95:64], word[63:32],
               word[31:0], got);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/lane_vectors.hex";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("bubble=%d", bubble_percent));
    load_vectors(path);
    $display("lane unit test: %0d vectors from %s, stall %0d%%, bubble %0d%%",
             vectors.size(), path, stall_percent, bubble_percent);
    if (vectors.size() == 0)
      $fatal(1, "no vectors in %s", path);

    // hold reset with the clock stopped for part of it
    repeat (3) @(negedge clk);
    advance = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    while (checked < vectors.size()) begin
      // drive the next cycle's controls, and new operands once the last were taken
      advance = ($urandom_range(99) >= stall_percent);
      if (!pending) begin
        in_valid = (issued < vectors.size()) && ($urandom_range(99) >= bubble_percent);
        if (in_valid) begin
          {drive_a0, drive_u, drive_d1, drive_v, drive_d2} = vectors[issued][191:32];
          in_tag = TAG_WIDTH'(issued);
        end
      end

      // the result register captures on the coming edge
      if (advance && out_valid) begin
        int index;
        if (expected_index.size() == 0)
          $fatal(1, "result with no vector in flight");
        index = expected_index.pop_front();
        if (edges - issue_edge.pop_front() != longint'(LATENCY)) begin
          failed++;
          $display("FAIL vector %0d: latency is not %0d advancing edges", index, LATENCY);
        end else if (out_result === vectors[index][31:0] && out_tag === TAG_WIDTH'(index)) begin
          passed++;
        end else begin
          failed++;
          report_mismatch(index, out_result);
        end
        checked++;
        if (checked % REPORT_EVERY == 0)
          $display("  %0d of %0d checked, %0d failed", checked, vectors.size(), failed);
      end

      // the operand register takes the vector on the coming edge
      if (advance && in_valid) begin
        expected_index.push_back(issued);
        issue_edge.push_back(edges);
        issued++;
        pending = 1'b0;
      end else begin
        pending = in_valid;
      end
      if (advance)
        edges++;

      // stop a hung pipeline
      idle_cycles = (advance && out_valid) ? 0 : idle_cycles + 1;
      if (idle_cycles > IDLE_LIMIT)
        $fatal(1, "no result for %0d cycles after %0d of %0d", IDLE_LIMIT, checked, vectors.size());
      @(negedge clk);
    end

    // reset with operands in flight and the pipeline stalled, then drain
    $display("reset with operands in flight");
    advance = 1'b1;
    in_valid = 1'b1;
    repeat (3) @(negedge clk);
    in_valid = 1'b0;
    advance = 1'b0;
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    advance = 1'b1;
    repeat (2 * LATENCY) begin
      if (out_valid !== 1'b0) begin
        failed++;
        $display("FAIL out_valid is %b after reset", out_valid);
      end
      @(negedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "lane results differ from the vectors");
    $finish;
  end

endmodule
