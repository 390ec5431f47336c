// Parent writes in every cycle

`timescale 1ns / 1ps

module parent_writes_tb;

  import fowey_asu_ref_pkg::*;

  localparam int LANES = asu_pkg::LANES;
  localparam int LATENCY_LIMIT = 12;
  localparam int WRITE_FIRST_SLOT = 8;
  localparam int WRITE_LAST_SLOT = 55;
  localparam int COUNT = 16;
  localparam int READY_LOW_LIMIT = 15;
  localparam int RUN_COUNT = 2;
  localparam int RUN_VERTS = 300;

  // clocks and ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         pw_valid = 1'b0;
  logic         pw_ready;
  logic [5:0]   pw_slot = '0;
  logic [1:0]   pw_beat = '0;
  logic [255:0] pw_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;
  logic [3:0]   res_mask;
  logic [3:0]   res_first;
  logic         res_last;
  logic         cr_valid = 1'b0;
  logic         cr_ready;
  logic [7:0]   cr_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;

  fowey_asu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .pw_valid    (pw_valid),
    .pw_ready    (pw_ready),
    .pw_slot     (pw_slot),
    .pw_beat     (pw_beat),
    .pw_data     (pw_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_mask    (res_mask),
    .res_first   (res_first),
    .res_last    (res_last),
    .cr_valid    (cr_valid),
    .cr_ready    (cr_ready),
    .cr_data     (cr_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // results and edge count
  int     passed = 0;
  int     failed = 0;
  longint edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at edge %0d: %s", edges, what);
    end
  endtask

  // parent words: small integers, so that every difference and result is exact
  logic [31:0] slot_data [64][32];
  int unsigned seed = 1;

  function automatic logic [31:0] integer_word(input int value);
    shortreal number;
    number = shortreal'(value);
    return $shortrealtobits(number);
  endfunction

  // Inputs change at the falling edge, and a handshake sampled there
  // completes at the next rising edge.
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready)
      @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_beat(input int slot, input int beat);
    @(negedge clk);
    pw_valid = 1'b1;
    pw_slot = 6'(slot);
    pw_beat = 2'(beat);
    for (int j = 0; j < 8; j++)
      pw_data[32*j +: 32] = slot_data[slot][8*beat + j];
    while (!pw_ready)
      @(negedge clk);
    @(negedge clk);
    pw_valid = 1'b0;
  endtask

  task automatic credit(input int slot, input int references);
    @(negedge clk);
    cr_valid = 1'b1;
    cr_data = {2'(references), 6'(slot)};
    while (!cr_ready)
      @(negedge clk);
    @(negedge clk);
    cr_valid = 1'b0;
  endtask

  // descriptors back to back; the caller drops desc_valid after the last
  task automatic send(input logic [127:0] data, output longint taken);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = data;
    while (!desc_ready)
      @(negedge clk);
    taken = edges + 1;
  endtask

  // stream of beats to the slots no PRIM names, one offered in every cycle
  bit     stream = 1'b0;
  int     stream_accepted = 0;
  int     stream_cycles = 0;
  int     ready_low_run = 0;
  int     ready_low_longest = 0;
  bit     pw_ready_seen = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (pw_valid && stream && stream_cycles > 0 && pw_ready_seen)
        stream_accepted++;
      if (stream) begin
        stream_cycles++;
        if (!pw_valid || pw_ready_seen) begin
          pw_valid = 1'b1;
          pw_slot = 6'($urandom_range(WRITE_FIRST_SLOT, WRITE_LAST_SLOT));
          pw_beat = 2'($urandom_range(0, 3));
          for (int j = 0; j < 8; j++)
            pw_data[32*j +: 32] = $urandom;
        end
        ready_low_run = pw_ready ? 0 : ready_low_run + 1;
        ready_low_longest = (ready_low_run > ready_low_longest) ? ready_low_run : ready_low_longest;
      end else if (stream_cycles > 0 && pw_ready_seen) begin
        pw_valid = 1'b0;
      end
      pw_ready_seen = pw_ready;
    end
  end

  // expected words and their arrival
  typedef struct {
    logic [31:0] value;
    bit          first;
    bit          last;
  } word_t;

  word_t  expected [$];
  longint first_result_edge;
  longint last_result_edge;
  int     words_seen;

  initial begin
    forever begin
      @(negedge clk);
      if (res_valid && res_ready) begin
        int words;
        words = $countones(res_mask);
        check($sformatf("mask %b", res_mask), res_mask == 4'((1 << words) - 1) && words >= 1 && words <= LANES);
        if (words_seen == 0)
          first_result_edge = edges;
        last_result_edge = edges;
        for (int w = 0; w < words; w++) begin
          word_t exp;
          if (expected.size() == 0) begin
            check("result beyond the expected words", 1'b0);
          end else begin
            exp = expected.pop_front();
            words_seen++;
            check($sformatf("word %0d value %08h, expected %08h", w, res_data[32*w +: 32], exp.value),
                  res_data[32*w +: 32] === exp.value);
            check($sformatf("word %0d first %b, expected %b", w, res_first[w], exp.first), res_first[w] == exp.first);
            if (exp.last)
              check("res_last missing", res_last);
          end
        end
      end
    end
  end

  // one line: a PRIM, then four VERTs either at once or after a gap, with the stream running
  task automatic line(input string name, input int tag, input int s0, input int s1, input int s2, input int gap);
    longint taken;
    longint vert_taken;
    int     latency;
    int     span;
    int     waited;
    int     rate_limit;
    logic [31:0] a0 [COUNT];
    logic [31:0] d1 [COUNT];
    logic [31:0] d2 [COUNT];

    for (int c = 0; c < COUNT; c++) begin
      a0[c] = slot_data[s0][c];
      d1[c] = delta_sub(slot_data[s1][c], slot_data[s0][c]);
      d2[c] = delta_sub(slot_data[s2][c], slot_data[s0][c]);
    end
    words_seen = 0;
    stream_accepted = 0;
    stream_cycles = 0;
    ready_low_longest = 0;
    stream = 1'b1;
    repeat (20) @(negedge clk);

    send({2'b01, 98'd0, 5'(COUNT - 1), 6'(s2), 6'(s1), 6'(s0), 5'(tag)}, taken);
    if (gap > 0) begin
      @(negedge clk);
      desc_valid = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
    for (int k = 0; k < 4; k++) begin
      logic [31:0] u;
      logic [31:0] v;
      u = integer_word(k + 1) - 32'h0100_0000;
      v = integer_word(4 - k) - 32'h0180_0000;
      for (int c = 0; c < COUNT; c++) begin
        word_t word;
        word.value = lane(a0[c], u, d1[c], v, d2[c]);
        word.first = (c == 0);
        word.last = (k == 3) && (c == COUNT - 1);
        expected.push_back(word);
      end
      send({2'b10, 30'd0, v, u, 26'd0, (k == 3), 5'(tag)}, taken);
      if (k == 0)
        vert_taken = taken;
    end
    @(negedge clk);
    desc_valid = 1'b0;

    // wait for the line with the stream still running
    waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check($sformatf("%s: %0d words still missing after %0d cycles of writes", name, expected.size(), waited),
          expected.size() == 0);
    if (words_seen > 0) begin
      latency = int'(first_result_edge - vert_taken);
      span = int'(last_result_edge - first_result_edge) + 1;
    end else begin
      latency = -1;
      span = -1;
    end
    // A vertex in the bypass takes one pair a cycle, and a read refused by a
    // write costs it or the a0 fetch up to two cycles.
    rate_limit = (4 * COUNT + LANES - 1) / LANES + 1;
    if (gap < 12)
      rate_limit = COUNT / 2 + (3 * COUNT + LANES - 1) / LANES + 3;
    $display("%s: first result %0d edges after the first VERT, 64 results in %0d cycles, %0d beats in %0d cycles, pw_ready low at most %0d cycles",
             name, latency, span, stream_accepted, stream_cycles, ready_low_longest);
    check($sformatf("%s: first result %0d edges after the first VERT, above %0d", name, latency, LATENCY_LIMIT),
          latency >= 0 && latency <= LATENCY_LIMIT);
    check($sformatf("%s: last result %0d edges after the first VERT, above %0d", name, latency + span - 1, LATENCY_LIMIT + rate_limit - 1),
          span > 0 && latency + span <= LATENCY_LIMIT + rate_limit);
    check($sformatf("%s: %0d beats in %0d cycles, below a third", name, stream_accepted, stream_cycles),
          3 * stream_accepted >= stream_cycles);
    check($sformatf("%s: pw_ready low for %0d cycles in a row, above %0d", name, ready_low_longest, READY_LOW_LIMIT),
          ready_low_longest <= READY_LOW_LIMIT);

    // stop the stream, let a late line finish and return the references
    stream = 1'b0;
    waited = 0;
    while (expected.size() != 0 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    check($sformatf("%s: %0d words still missing without writes", name, expected.size()), expected.size() == 0);
    expected.delete();
    repeat (20) @(negedge clk);
    credit(s0, 1 + int'(s1 == s0) + int'(s2 == s0));
    if (s1 != s0)
      credit(s1, 1 + int'(s2 == s1));
    if (s2 != s0 && s2 != s1)
      credit(s2, 1);
    repeat (20) @(negedge clk);
  endtask

  // a long run of VERTs on a short primitive, with the stream running
  task automatic vert_run(input string name, input int tag, input int s0, input int s1, input int s2);
    longint taken;
    int     waited;
    logic [31:0] a0 [RUN_COUNT];
    logic [31:0] d1 [RUN_COUNT];
    logic [31:0] d2 [RUN_COUNT];

    for (int c = 0; c < RUN_COUNT; c++) begin
      a0[c] = slot_data[s0][c];
      d1[c] = delta_sub(slot_data[s1][c], slot_data[s0][c]);
      d2[c] = delta_sub(slot_data[s2][c], slot_data[s0][c]);
    end
    words_seen = 0;
    stream_accepted = 0;
    stream_cycles = 0;
    ready_low_longest = 0;
    stream = 1'b1;
    repeat (20) @(negedge clk);

    send({2'b01, 98'd0, 5'(RUN_COUNT - 1), 6'(s2), 6'(s1), 6'(s0), 5'(tag)}, taken);
    for (int k = 0; k < RUN_VERTS; k++) begin
      logic [31:0] u;
      logic [31:0] v;
      u = integer_word(k % 7 + 1) - 32'h0100_0000;
      v = integer_word(k % 5 + 1) - 32'h0180_0000;
      for (int c = 0; c < RUN_COUNT; c++) begin
        word_t word;
        word.value = lane(a0[c], u, d1[c], v, d2[c]);
        word.first = (c == 0);
        word.last = (k == RUN_VERTS - 1) && (c == RUN_COUNT - 1);
        expected.push_back(word);
      end
      send({2'b10, 30'd0, v, u, 26'd0, (k == RUN_VERTS - 1), 5'(tag)}, taken);
    end
    @(negedge clk);
    desc_valid = 1'b0;

    // wait for the run with the stream still running
    waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check($sformatf("%s: %0d words still missing after %0d cycles of writes", name, expected.size(), waited),
          expected.size() == 0);
    $display("%s: %0d VERTs, %0d beats in %0d cycles, pw_ready low at most %0d cycles",
             name, RUN_VERTS, stream_accepted, stream_cycles, ready_low_longest);
    check($sformatf("%s: pw_ready low for %0d cycles in a row, above %0d", name, ready_low_longest, READY_LOW_LIMIT),
          ready_low_longest <= READY_LOW_LIMIT);

    // stop the stream and return the references
    stream = 1'b0;
    expected.delete();
    repeat (20) @(negedge clk);
    credit(s0, 1 + int'(s1 == s0) + int'(s2 == s0));
    if (s1 != s0)
      credit(s1, 1 + int'(s2 == s1));
    if (s2 != s0 && s2 != s1)
      credit(s2, 1);
    repeat (20) @(negedge clk);
  endtask

  // watchdog
  initial begin
    #200000;
    $display("watchdog expired with %0d words missing", expected.size());
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("parent writes test at %0d lanes, seed %0d", LANES, seed);

    // reset both domains and use every lane
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (desc_ready);
    apb_write(12'h004, {25'd0, 3'(LANES), 4'h1});
    repeat (20) @(posedge clk);

    // parents of slots 0 to 7, written long before the stream starts
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 32; c++)
        slot_data[s][c] = integer_word(4 * c + 16 * s + $urandom_range(0, 3));
      for (int beat = 0; beat < 2; beat++)
        write_beat(s, beat);
    end
    repeat (100) @(negedge clk);

    // the first VERT right after its PRIM, through the bypass
    line("bypass, two parents", 1, 0, 1, 0, 0);
    line("bypass, three parents", 2, 2, 3, 4, 0);

    // VERTs that arrive while the delta unit forms their primitive, and after it
    line("joining the pass", 3, 5, 6, 7, 4);
    line("formed ahead", 4, 0, 6, 3, 40);

    // a run of VERTs that keeps the a0 fetch behind the plane fetch
    vert_run("long VERT run", 5, 1, 2, 4);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
