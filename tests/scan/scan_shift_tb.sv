// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam real PERIOD = 10.0;

  // Bits checked at each scan_out after the chain's first full pass.
  localparam int EXTRA = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         pw_valid = 1'b0;
  logic         pw_ready;
  logic [5:0]   pw_slot = '0;
  logic [1:0]   pw_beat = '0;
  logic [255:0] pw_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic [3:0]   res_mask;
  logic [3:0]   res_first;
  logic         res_last;
  logic         cr_valid = 1'b0;
  logic         cr_ready;
  logic [7:0]   cr_data = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fowey_asu dut (.*);

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  int length [CHAINS];
  string domain [CHAINS];
  bit pattern [CHAINS][LONGEST];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // read the chain list that the layout flow writes
  task automatic read_chains(input string path);
    int file;
    int index;
    int count;
    string line;
    string clock_name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", index, clock_name, count) == 3) begin
        if (index < 0 || index >= CHAINS || count <= 0 || count + EXTRA >= LONGEST)
          $fatal(1, "scan: bad chain line '%s'", line);
        length[index] = count;
        domain[index] = clock_name;
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (length[i] == 0)
        $fatal(1, "scan: chain %0d is missing from %s", i, path);
  endtask

  // fill each chain's pattern from a PRBS-31 sequence seeded by the chain
  task automatic make_patterns();
    logic [30:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 31'h5a5a_1234 ^ (31'(i + 1) << 7);
      for (int k = 0; k < LONGEST; k++) begin
        pattern[i][k] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  initial begin
    string path;
    int cycles;
    int failed;
    int flops;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: give the chain list as +chains=FILE");
    read_chains(path);
    make_patterns();

    cycles = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      cycles = (length[i] + EXTRA > cycles) ? length[i] + EXTRA : cycles;
      flops += length[i];
      checked[i] = 0;
      mismatches[i] = 0;
    end
    $display("scan: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD);

    // shift: after edge j compare the bit driven before edge j - L + 1, then drive the next bit
    @(negedge clk);
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern[i][0];
    for (int j = 1; j <= cycles; j++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (j >= length[i] && j - length[i] < EXTRA) begin
          logic expected;
          expected = pattern[i][j - length[i]] ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 3)
              $display("scan: chain %0d edge %0d: scan_out %b, expected %b", i, j, scan_out[i], expected);
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern[i][j];
      end
      if (j % 200 == 0)
        $display("scan: %0d of %0d edges", j, cycles);
    end

    // judge every chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %0d (%s) %0d flops, inverts %0d, %0d bits checked, %0d wrong",
               i, domain[i], length[i], length[i] % 2, checked[i], mismatches[i]);
      if (mismatches[i] != 0 || checked[i] != EXTRA)
        failed++;
    end
    if (failed == 0)
      $display("scan: PASS, %0d of %0d chains shift exactly their length (%0d flops)", CHAINS, CHAINS, flops);
    else
      $error("scan: FAIL, %0d of %0d chains do not shift exactly their length", failed, CHAINS);
    $finish;
  end

endmodule
