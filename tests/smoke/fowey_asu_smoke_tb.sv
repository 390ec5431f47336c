// Fowey-ASU smoke test

`timescale 1ns / 1ps

module fowey_asu_smoke_tb;

  import fowey_asu_ref_pkg::*;

  // results of the first directed vertex, from the Python model
  localparam logic [31:0] MODEL_RESULTS [16] = '{
    32'h40500000, 32'h405E0000, 32'h406C0000, 32'h407A0000, 32'h40840000, 32'h408B0000, 32'h40920000, 32'h40990000,
    32'h40A00000, 32'h40AC0000, 32'h40B80000, 32'h40C40000, 32'h40D00000, 32'h40DC0000, 32'h40E80000, 32'h40F40000
  };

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

  // reference state: parent slots and open primitives
  typedef struct {
    logic [31:0] value;
    bit          first;
    bit          last;
    bit          model;
    int          line;
  } word_t;

  logic [31:0] slot_data [64][32];
  logic [31:0] tag_a0 [32][32];
  logic [31:0] tag_d1 [32][32];
  logic [31:0] tag_d2 [32][32];
  int          tag_count [32];
  int          tag_line [32];
  word_t       expected [$];
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;
  int          line_first_cycle [int];
  int          line_last_cycle [int];
  bit          check_model = 1'b0;
  int          model_index = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // edge numbers of the last descriptor taken and of the first valid result after it
  longint desc_edge = 0;
  longint result_edge = 0;
  bit     result_armed = 1'b0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_edge <= cycle;
      result_armed <= 1'b1;
    end
    if (res_valid && result_armed && !(desc_valid && desc_ready)) begin
      result_edge <= cycle - 1;
      result_armed <= 1'b0;
    end
  end

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // compare every delivered word in order
  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      int words;
      words = $countones(res_mask);
      check($sformatf("mask %b has gaps", res_mask), res_mask == 4'((1 << words) - 1) && words >= 1 && words <= 3);
      check($sformatf("res_first %b outside mask %b", res_first, res_mask), (res_first & ~res_mask) == 4'd0);
      check("data outside the mask", (res_data >> (32 * words)) == 128'd0);
      check("res_last on a beat without the last result", !res_last || expected.size() >= words && (expected[words - 1].last || (words > 1 && expected[0].last)));
      for (int w = 0; w < words; w++) begin
        word_t exp;
        if (expected.size() == 0) begin
          check("result beyond the expected words", 1'b0);
        end else begin
          exp = expected.pop_front();
          if (!line_first_cycle.exists(exp.line))
            line_first_cycle[exp.line] = int'(cycle);
          line_last_cycle[exp.line] = int'(cycle);
          check($sformatf("word %0d value %08h, expected %08h", w, res_data[32*w +: 32], exp.value), res_data[32*w +: 32] === exp.value);
          check($sformatf("word %0d first %b, expected %b", w, res_first[w], exp.first), res_first[w] == exp.first);
          if (exp.model)
            check($sformatf("word %0d against the Python model", w), res_data[32*w +: 32] === MODEL_RESULTS[model_index++]);
          if (exp.last)
            check("res_last missing", res_last);
        end
      end
    end
  end

  // pseudo-random FP32 values in a tame range
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'd112 + 8'($urandom_range(0, 31));
    return value;
  endfunction

  task automatic write_beat(input int slot, input int beat, input logic [31:0] words [8]);
    if (clk)
      @(negedge clk);
    pw_valid = 1'b1;
    pw_slot = 6'(slot);
    pw_beat = 2'(beat);
    for (int j = 0; j < 8; j++)
      pw_data[32*j +: 32] = words[j];
    @(posedge clk);
    while (!pw_ready)
      @(posedge clk);
    for (int j = 0; j < 8; j++)
      slot_data[slot][8*beat + j] = words[j];
    @(negedge clk);
    pw_valid = 1'b0;
  endtask

  task automatic fill_slot(input int slot, input int count);
    logic [31:0] words [8];
    for (int beat = 0; beat < (count + 7) / 8; beat++) begin
      for (int j = 0; j < 8; j++)
        words[j] = random_value();
      write_beat(slot, beat, words);
    end
  endtask

  // send one descriptor and return the edge that took it
  task automatic send(input logic [127:0] data, output longint taken);
    if (clk)
      @(negedge clk);
    desc_valid = 1'b1;
    desc_data = data;
    @(posedge clk);
    while (!desc_ready)
      @(posedge clk);
    taken = cycle;
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic prim(input int tag, input int s0, input int s1, input int s2, input int count, input int line, output longint taken);
    for (int c = 0; c < count; c++) begin
      tag_a0[tag][c] = slot_data[s0][c];
      tag_d1[tag][c] = delta_sub(slot_data[s1][c], slot_data[s0][c]);
      tag_d2[tag][c] = delta_sub(slot_data[s2][c], slot_data[s0][c]);
    end
    tag_count[tag] = count;
    tag_line[tag] = line;
    send({2'b01, 98'd0, 5'(count - 1), 6'(s2), 6'(s1), 6'(s0), 5'(tag)}, taken);
  endtask

  task automatic vert(input int tag, input logic [31:0] u, input logic [31:0] v, input bit last, output longint taken);
    word_t word;
    for (int c = 0; c < tag_count[tag]; c++) begin
      word.value = lane(tag_a0[tag][c], u, tag_d1[tag][c], v, tag_d2[tag][c]);
      word.first = (c == 0);
      word.last = last && (c == tag_count[tag] - 1);
      word.model = check_model;
      word.line = tag_line[tag];
      expected.push_back(word);
    end
    send({2'b10, 30'd0, v, u, 26'd0, last, 5'(tag)}, taken);
  endtask

  task automatic credit(input int slot, input int references);
    if (clk)
      @(negedge clk);
    cr_valid = 1'b1;
    cr_data = {2'(references), 6'(slot)};
    @(posedge clk);
    while (!cr_ready)
      @(posedge clk);
    @(negedge clk);
    cr_valid = 1'b0;
  endtask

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

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check($sformatf("%0d words still missing", expected.size()), expected.size() == 0);
    repeat (20) @(posedge clk);
  endtask

  // measure from VERT acceptance to the first result on the port
  task automatic latency_case(input int tag, input int gap, input int count, output int latency);
    longint taken;
    longint vert_taken;
    fill_slot(2 * tag, count);
    fill_slot(2 * tag + 1, count);
    repeat (30) @(posedge clk);
    prim(tag, 2 * tag, 2 * tag + 1, 2 * tag + 1, count, -1, taken);
    repeat (gap - 1) @(negedge clk);
    vert(tag, 32'h3E80_0000, 32'h3F00_0000, 1'b1, vert_taken);
    while (result_armed || !res_valid)
      @(posedge clk);
    @(posedge clk);
    latency = int'(result_edge - desc_edge);
    $display("latency: VERT %0d cycles after its PRIM, %0d components: %0d", vert_taken - taken, count, latency);
    check($sformatf("first_result_latency %0d above 12", latency), latency <= 12);
    drain(200);
    credit(2 * tag, 1);
    credit(2 * tag + 1, 2);
  endtask

  // wide lines: two parents, one PRIM of 16 and four VERTs per line
  // Parent writes, descriptors and credits run as three streams, as their
  // sources are three different blocks.
  task automatic wide_lines(input int lines, input int first_line);
    int written;
    int released;
    int sent;
    written = first_line;
    released = first_line;
    sent = first_line;
    fork
      begin : writer
        for (int line = first_line; line < first_line + lines; line++) begin
          int base;
          base = 2 * (line % 24);
          while (line - released >= 20 || line > sent)
            @(posedge clk);
          for (int slot = base; slot < base + 2; slot++)
            for (int beat = 0; beat < 2; beat++) begin
              logic [31:0] words [8];
              for (int j = 0; j < 8; j++)
                words[j] = random_value();
              write_beat(slot, beat, words);
            end
          written = line + 1;
        end
      end
      begin : describer
        longint taken;
        for (int line = first_line; line < first_line + lines; line++) begin
          int base;
          base = 2 * (line % 24);
          while (written <= line)
            @(posedge clk);
          prim(line % 32, base, base + 1, base, 16, line, taken);
          sent = line + 1;
          for (int k = 0; k < 4; k++)
            vert(line % 32, random_value(), random_value(), k == 3, taken);
        end
      end
      begin : returner
        for (int line = first_line; line < first_line + lines; line++) begin
          while (!line_last_cycle.exists(line) || (expected.size() != 0 && expected[0].line == line))
            @(posedge clk);
          credit(2 * (line % 24), 2);
          credit(2 * (line % 24) + 1, 1);
          released = line + 1;
        end
      end
    join
    drain(2000);
  endtask

  localparam int GAPS [9] = '{1, 4, 6, 8, 2, 3, 5, 7, 9};

  // random backpressure on the result port
  bit slow_ready_enable = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (slow_ready_enable) begin
        res_ready = 1'b0;
        repeat ($urandom_range(1, 50)) @(negedge clk);
        res_ready = 1'b1;
        repeat ($urandom_range(1, 20)) @(negedge clk);
      end
    end
  end

  // watchdog
  initial begin
    #200000;
    $display("watchdog expired with %0d words missing", expected.size());
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint taken;
    int      latency;
    int      worst;
    real     per_line;

    // reset both domains
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (desc_ready);
    $display("out of reset at cycle %0d", cycle);

    // directed vertex checked against the Python model
    for (int c = 0; c < 16; c++) begin
      slot_data[60][c] = 32'h3F80_0000 + 32'(c) * 32'h0010_0000;
      slot_data[61][c] = 32'h4000_0000 + 32'(c) * 32'h0008_0000;
      slot_data[62][c] = 32'hC040_0000 + 32'(c) * 32'h0004_0000;
    end
    for (int s = 60; s < 63; s++)
      for (int beat = 0; beat < 2; beat++) begin
        logic [31:0] words [8];
        for (int j = 0; j < 8; j++)
          words[j] = slot_data[s][8 * beat + j];
        write_beat(s, beat, words);
      end
    check_model = 1'b1;
    prim(0, 60, 61, 62, 16, -1, taken);
    vert(0, 32'h3E80_0000, 32'hBF00_0000, 1'b1, taken);
    check_model = 1'b0;
    drain(200);
    check("Python model words", model_index == 16);
    credit(60, 1);
    credit(61, 1);
    credit(62, 1);
    $display("directed vertex done, %0d passed, %0d failed", passed, failed);

    // latency from an idle block
    worst = 0;
    for (int i = 0; i < 9; i++) begin
      latency_case(1 + i, GAPS[i], 16, latency);
      worst = (latency > worst) ? latency : worst;
      latency_case(10 + i, GAPS[i], 32, latency);
      worst = (latency > worst) ? latency : worst;
    end
    $display("FIGURE first_result_latency %0d", worst);

    // sustained wide lines with parent writes and credits running
    wide_lines(12, 100);
    for (int line = 101; line < 112; line++)
      $display("line %0d starts %0d cycles after line %0d", line, line_first_cycle[line] - line_first_cycle[line - 1], line - 1);
    per_line = real'(line_first_cycle[111] - line_first_cycle[103]) / 8.0;
    $display("wide lines: %0.2f cycles per line", per_line);
    check($sformatf("wide line rate %0.2f above 22", per_line), per_line <= 22.0);

    // a VERT that needs a restart while another primitive is being formed
    fill_slot(40, 32);
    fill_slot(41, 32);
    fill_slot(42, 32);
    fill_slot(43, 32);
    prim(20, 40, 41, 40, 32, -1, taken);
    prim(21, 42, 43, 43, 32, -1, taken);
    vert(21, random_value(), random_value(), 1'b1, taken);
    vert(20, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(40, 2);
    credit(41, 1);
    credit(42, 1);
    credit(43, 2);
    $display("restart case done, %0d passed, %0d failed", passed, failed);

    // one active lane, through the bypass and the plane path
    apb_write(12'h004, 32'h0000_0011);
    repeat (20) @(posedge clk);
    fill_slot(44, 8);
    fill_slot(45, 8);
    prim(22, 44, 45, 45, 7, -1, taken);
    vert(22, random_value(), random_value(), 1'b0, taken);
    vert(22, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(44, 1);
    credit(45, 2);
    apb_write(12'h004, 32'h0000_0021);
    repeat (20) @(posedge clk);
    prim(22, 44, 45, 44, 5, -1, taken);
    vert(22, random_value(), random_value(), 1'b0, taken);
    vert(22, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(44, 2);
    credit(45, 1);
    apb_write(12'h004, 32'h0000_0031);
    repeat (20) @(posedge clk);
    $display("one- and two-lane cases done, %0d passed, %0d failed", passed, failed);

    // reuse one tag at once, while the delta unit still holds its differences
    fill_slot(46, 32);
    fill_slot(47, 32);
    fill_slot(48, 32);
    fill_slot(49, 32);
    prim(23, 46, 47, 46, 32, -1, taken);
    vert(23, random_value(), random_value(), 1'b1, taken);
    prim(23, 48, 49, 49, 32, -1, taken);
    vert(23, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(46, 2);
    credit(47, 1);
    credit(48, 1);
    credit(49, 2);
    $display("tag reuse case done, %0d passed, %0d failed", passed, failed);

    // odd component counts, so that beats span vertices
    fill_slot(50, 8);
    fill_slot(51, 8);
    fill_slot(52, 8);
    prim(24, 50, 51, 52, 3, -1, taken);
    prim(25, 51, 52, 50, 1, -1, taken);
    prim(26, 52, 50, 51, 5, -1, taken);
    for (int k = 0; k < 4; k++)
      vert(24, random_value(), random_value(), k == 3, taken);
    for (int k = 0; k < 3; k++)
      vert(25, random_value(), random_value(), k == 2, taken);
    for (int k = 0; k < 2; k++)
      vert(26, random_value(), random_value(), k == 1, taken);
    drain(400);
    credit(50, 3);
    credit(51, 3);
    credit(52, 3);
    $display("odd count case done, %0d passed, %0d failed", passed, failed);

    // dropped descriptors leave the stream intact
    apb_write(12'h008, 32'h0000_0402);
    repeat (20) @(posedge clk);
    fill_slot(53, 8);
    send({2'b00, 126'd0}, taken);
    send({2'b10, 30'd0, 32'h3F80_0000, 32'h3F80_0000, 26'd0, 1'b1, 5'd31}, taken);
    send({2'b01, 98'd0, 5'd7, 6'd53, 6'd53, 6'd53, 5'd28}, taken);
    prim(27, 53, 53, 53, 4, -1, taken);
    vert(27, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(53, 3);
    apb_write(12'h008, 32'h0000_2020);
    repeat (20) @(posedge clk);
    $display("drop case done, %0d passed, %0d failed", passed, failed);

    // one primitive formed ahead, with three PRIMs ahead of their VERTs
    apb_write(12'h008, 32'h0000_2001);
    repeat (20) @(posedge clk);
    fill_slot(54, 16);
    fill_slot(55, 16);
    fill_slot(56, 16);
    prim(28, 54, 55, 56, 16, -1, taken);
    prim(29, 55, 56, 54, 16, -1, taken);
    prim(30, 56, 54, 55, 16, -1, taken);
    vert(28, random_value(), random_value(), 1'b1, taken);
    vert(29, random_value(), random_value(), 1'b1, taken);
    vert(30, random_value(), random_value(), 1'b1, taken);
    drain(400);
    credit(54, 3);
    credit(55, 3);
    credit(56, 3);
    apb_write(12'h008, 32'h0000_2020);
    repeat (20) @(posedge clk);
    $display("open limit case done, %0d passed, %0d failed", passed, failed);

    // backpressure of 1 to 50 cycles during sustained traffic
    slow_ready_enable = 1'b1;
    wide_lines(10, 200);
    slow_ready_enable = 1'b0;
    $display("backpressure case done, %0d passed, %0d failed", passed, failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
