// Unknown control outputs after reset

`timescale 1ns/1ps

module unknown_outputs_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int IDLE_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fowey_asu dut (.*);

  // clocks, pclk offset so that its edges fall between those of clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"desc_ready", "pw_ready", "cr_ready", "res_valid", "res_mask",
                             "res_first", "res_last", "apb_pready", "apb_pslverr", "scan_out"};
  int unknown_cycles [OUTPUTS];
  realtime first_seen [OUTPUTS];
  string last_value [OUTPUTS];

  function automatic string value_text(int index);
    case (index)
      0: return $sformatf("%b", desc_ready);
      1: return $sformatf("%b", pw_ready);
      2: return $sformatf("%b", cr_ready);
      3: return $sformatf("%b", res_valid);
      4: return $sformatf("%b", res_mask);
      5: return $sformatf("%b", res_first);
      6: return $sformatf("%b", res_last);
      7: return $sformatf("%b", apb_pready);
      8: return $sformatf("%b", apb_pslverr);
      default: return $sformatf("%b", scan_out);
    endcase
  endfunction

  function automatic bit has_unknown(string value);
    for (int k = 0; k < value.len(); k++)
      if (value[k] inside {"x", "X", "z", "Z"})
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int failed;

    // Leave rst_n undriven on request, to show that the check sees a block that never resets.
    if ($test$plusargs("float_reset")) begin
      rst_n = 1'bz;
      $display("unknown: rst_n left undriven");
    end

    // hold both resets for five pclk periods with both clocks running
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    if (!$test$plusargs("float_reset"))
      rst_n = 1'b1;
    $display("unknown: resets released at %0.1f ns", $realtime);

    // idle, checking every clk cycle
    for (int i = 0; i < OUTPUTS; i++)
      unknown_cycles[i] = 0;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        string value;
        value = value_text(i);
        if (has_unknown(value)) begin
          if (unknown_cycles[i] == 0)
            first_seen[i] = $realtime;
          unknown_cycles[i]++;
          last_value[i] = value;
        end
      end
      if (cycle % 100 == 0)
        $display("unknown: %0d of %0d idle cycles", cycle, IDLE_CYCLES);
    end

    // judge every output
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("unknown: %s known in every cycle", names[i]);
      end else begin
        $display("unknown: %s unknown in %0d cycles, first at %0.1f ns, last seen as %s",
                 names[i], unknown_cycles[i], first_seen[i], last_value[i]);
        failed++;
      end
    end
    if (failed == 0)
      $display("unknown: PASS, 0 of %0d control outputs unknown over %0d cycles after reset", OUTPUTS, IDLE_CYCLES);
    else
      $error("unknown: FAIL, %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $finish;
  end

endmodule
