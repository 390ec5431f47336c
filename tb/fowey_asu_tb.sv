// Fowey-ASU top-level testbench

`timescale 1ns / 1ps

module fowey_asu_tb;

  import fowey_asu_ref_pkg::*;
  import fowey_asu_tb_pkg::*;

  fowey_asu_bench bench = new;

  // ---------------------------------------------------------------------------
  // clocks

  real    clk_period_ns = 1.0;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // keep pclk edges off the clk grid
  initial begin
    #1.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    -> bench.clk_edge;
  end

  always @(posedge pclk)
    -> bench.pclk_edge;

  // ---------------------------------------------------------------------------
  // design

  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         pw_valid = 1'b0;
  logic [5:0]   pw_slot = '0;
  logic [1:0]   pw_beat = '0;
  logic [255:0] pw_data = '0;
  logic         pw_ready;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic [3:0]   res_mask;
  logic [3:0]   res_first;
  logic         res_last;
  logic         cr_valid = 1'b0;
  logic [7:0]   cr_data = '0;
  logic         cr_ready;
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
                 .scan_en     (scan_en),
                 .test_mode   (test_mode),
                 .scan_in     (scan_in),
                 .scan_out    (scan_out)
                 );

  // ---------------------------------------------------------------------------
  // verdict

  logic  trace = 1'b0;
  int    pw_wait_run = 0;
  int    pw_wait_longest = 0;

  function automatic void finish_bench();
    $display("%s: %0d cycles", bench.test_name, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: pw_ready low for up to %0d cycles in a row with a beat offered", bench.test_name,
             pw_wait_longest);
    $display("%0d passed, %0d failed", bench.passes, bench.failures);
    if (bench.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // port drivers

  // cycles left before the head item goes out, and fillers offered during a core reset
  int   desc_wait = -1;
  int   pw_wait = -1;
  int   cr_wait = -1;
  logic desc_filler = 1'b0;
  logic pw_filler = 1'b0;
  logic cr_filler = 1'b0;
  int   ready_left = 0;

  task automatic drive_desc(input logic hold_all);
    if (hold_all) begin
      if (!desc_valid) begin
        desc_valid = 1'b1;
        desc_data = {bench.drive32(), bench.drive32(), bench.drive32(), bench.drive32()};
        desc_filler = 1'b1;
      end
      return;
    end
    if (!desc_valid && bench.desc_items.size() > 0 && bench.pw_done >= bench.desc_items[0].need_pw &&
        bench.words_done >= bench.desc_items[0].need_words) begin
      if (desc_wait < 0)
        desc_wait = bench.desc_items[0].gap;
      if (desc_wait == 0) begin
        desc_valid = 1'b1;
        desc_data = bench.desc_items[0].data;
        desc_wait = -1;
      end else begin
        desc_wait--;
      end
    end
    if (!desc_valid)
      desc_data = {bench.drive32(), bench.drive32(), bench.drive32(), bench.drive32()};
  endtask

  task automatic drive_pw(input logic hold_all);
    if (hold_all) begin
      if (!pw_valid) begin
        pw_valid = 1'b1;
        pw_slot = 6'(bench.drive32());
        pw_beat = 2'(bench.drive32());
        pw_data = {8{bench.drive32()}};
        pw_filler = 1'b1;
      end
      return;
    end
    if (!pw_valid && bench.pw_items.size() > 0 && bench.cr_done >= bench.pw_items[0].need_cr) begin
      if (pw_wait < 0)
        pw_wait = bench.pw_items[0].gap;
      if (pw_wait == 0) begin
        pw_valid = 1'b1;
        pw_slot = bench.pw_items[0].slot;
        pw_beat = bench.pw_items[0].beat;
        pw_data = bench.pw_items[0].data;
        pw_wait = -1;
      end else begin
        pw_wait--;
      end
    end
    if (!pw_valid) begin
      pw_slot = 6'(bench.drive32());
      pw_beat = 2'(bench.drive32());
      pw_data = {bench.drive32(), bench.drive32(), bench.drive32(), bench.drive32(), bench.drive32(),
                 bench.drive32(), bench.drive32(), bench.drive32()};
    end
  endtask

  task automatic drive_cr(input logic hold_all);
    if (hold_all) begin
      if (!cr_valid) begin
        cr_valid = 1'b1;
        cr_data = 8'(bench.drive32());
        cr_filler = 1'b1;
      end
      return;
    end
    if (!cr_valid && bench.cr_items.size() > 0 && bench.words_done >= bench.cr_items[0].need_words) begin
      if (cr_wait < 0)
        cr_wait = bench.cr_items[0].gap;
      if (cr_wait == 0) begin
        cr_valid = 1'b1;
        cr_data = bench.cr_items[0].data;
        cr_wait = -1;
      end else begin
        cr_wait--;
      end
    end
    if (!cr_valid)
      cr_data = 8'(bench.drive32());
  endtask

  task automatic drive_res_ready(input logic hold_all);
    if (hold_all) begin
      res_ready = 1'b1;
      return;
    end
    case (bench.ready_mode)
      READY_RANDOM: res_ready = bench.drive_chance(bench.ready_percent);
      READY_STRETCH: begin
        if (ready_left <= 0) begin
          res_ready = ~res_ready;
          ready_left = res_ready ? bench.drive_range(1, 30) : bench.drive_range(1, 50);
        end
        ready_left--;
      end
      READY_LOW: res_ready = 1'b0;
      default: res_ready = 1'b1;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // core domain: transfers, output checks and drivers, once a cycle

  int     rst_low_edges = 0;
  int     rst_high_edges = 0;
  logic   core_reset_acted = 1'b0;
  logic   hold_all = 1'b0;
  logic   pw_ready_seen = 1'b0;
  longint last_progress = 0;
  logic   stall_reported = 1'b0;

  logic         snap_desc_fire = 1'b0;
  logic [127:0] snap_desc_data = '0;
  logic         snap_pw_fire = 1'b0;
  logic [5:0]   snap_pw_slot = '0;
  logic [1:0]   snap_pw_beat = '0;
  logic [255:0] snap_pw_data = '0;
  logic         snap_cr_fire = 1'b0;
  logic [7:0]   snap_cr_data = '0;
  logic         snap_res_valid = 1'b0;
  logic         snap_res_ready = 1'b0;
  logic         snap_res_fire = 1'b0;
  logic [127:0] snap_res_data = '0;
  logic [3:0]   snap_res_mask = '0;
  logic [3:0]   snap_res_first = '0;
  logic         snap_res_last = 1'b0;
  longint       snap_res_appeared = 0;
  longint       res_appeared = 0;

  function automatic void commit_transfers();
    logic in_reset;
    in_reset = (rst_low_edges > 0);

    if (snap_cr_fire) begin
      last_progress = cycle;
      if (rst_low_edges > 2)
        bench.fail("credit accepted from the third edge of a core reset");
      if (!in_reset && !cr_filler) begin
        void'(bench.cr_items.pop_front());
        bench.cr_done++;
        bench.model_credit(snap_cr_data);
      end
      if (trace)
        $display("trace %0d: credit %h", cycle, snap_cr_data);
      cr_valid = 1'b0;
      cr_filler = 1'b0;
    end

    if (snap_pw_fire) begin
      last_progress = cycle;
      if (rst_low_edges > 2)
        bench.fail("parent write accepted from the third edge of a core reset");
      if (!in_reset && !pw_filler) begin
        void'(bench.pw_items.pop_front());
        bench.pw_done++;
        bench.model_beat(int'(snap_pw_slot), int'(snap_pw_beat), snap_pw_data);
      end
      if (trace)
        $display("trace %0d: beat slot %0d beat %0d", cycle, snap_pw_slot, snap_pw_beat);
      pw_valid = 1'b0;
      pw_filler = 1'b0;
    end

    if (snap_desc_fire) begin
      last_progress = cycle;
      if (rst_low_edges > 2)
        bench.fail("descriptor accepted from the third edge of a core reset");
      if (bench.desc_blocked)
        bench.fail("descriptor accepted while MODE.ENABLE is 0");
      if (!in_reset && !desc_filler) begin
        void'(bench.desc_items.pop_front());
        bench.desc_done++;
        bench.desc_accept_cycles.push_back(cycle);
        bench.model_descriptor(snap_desc_data, cycle);
      end
      if (trace)
        $display("trace %0d: descriptor %h", cycle, snap_desc_data);
      desc_valid = 1'b0;
      desc_filler = 1'b0;
    end

    // outputs before the first reset has acted carry no result
    if (snap_res_fire && bench.core_resets > 0) begin
      last_progress = cycle;
      if (rst_low_edges > 2)
        bench.fail("result taken from the third edge of a core reset");
      if (trace)
        $display("trace %0d: result %h mask %b first %b last %b", cycle, snap_res_data, snap_res_mask,
                 snap_res_first, snap_res_last);
      bench.take_beat(snap_res_data, snap_res_mask, snap_res_first, snap_res_last, snap_res_appeared);
    end
  endfunction

  function automatic void check_core_outputs();
    logic quiet_window;
    if (!core_reset_acted)
      return;

    if ($isunknown({desc_ready, pw_ready, cr_ready, res_valid}))
      bench.fail("handshake output unknown after reset");
    if ($isunknown(scan_out) || scan_out != 16'h0)
      bench.fail($sformatf("scan_out %h in functional mode", scan_out));
    for (int w = bench.lanes; w < 4; w++)
      if (res_data[32 * w +: 32] !== 32'h0 || res_mask[w] !== 1'b0 || res_first[w] !== 1'b0)
        bench.fail($sformatf("unused result word %0d not 0 (data %h mask %b first %b)", w,
                             res_data[32 * w +: 32],
                             res_mask, res_first));

    quiet_window = (rst_low_edges >= 2) || (rst_low_edges == 0 && rst_high_edges >= 1 && rst_high_edges <= 2);
    if (quiet_window) begin
      if (desc_ready !== 1'b0 || pw_ready !== 1'b0 || cr_ready !== 1'b0 || res_valid !== 1'b0)
        bench.fail($sformatf("handshake outputs high in core reset (ready %b %b %b, res_valid %b)",
                             desc_ready, pw_ready, cr_ready, res_valid));
      else
        bench.pass_check();
    end

    if (rst_low_edges == 0 && rst_high_edges >= 3) begin
      if (rst_high_edges <= 4 && pw_ready === 1'b1)
        pw_ready_seen = 1'b1;
      if (rst_high_edges == 4)
        bench.check(pw_ready_seen, "pw_ready did not rise after the core reset");
      if (rst_high_edges >= 4 && cr_ready !== 1'b1)
        bench.fail("cr_ready low out of core reset");
      if (desc_ready === 1'b1)
        bench.desc_ready_seen = 1'b1;
      if (bench.desc_blocked && desc_ready !== 1'b0)
        bench.fail("desc_ready high while MODE.ENABLE is 0");
      if (bench.desc_ready_due) begin
        if (desc_ready === 1'b1) begin
          bench.desc_ready_due = 1'b0;
          bench.pass_check();
        end else if (cycle > bench.desc_ready_deadline) begin
          bench.fail("desc_ready did not rise in time");
          bench.desc_ready_due = 1'b0;
        end
      end
    end

    // a result beat holds until taken
    if (rst_low_edges == 0 && snap_res_valid === 1'b1 && snap_res_ready !== 1'b1) begin
      if (res_valid !== 1'b1 || res_data !== snap_res_data || res_mask !== snap_res_mask ||
          res_first !== snap_res_first || res_last !== snap_res_last)
        bench.fail($sformatf("result beat changed with res_ready low (valid %b data %h mask %b, was %h %b)",
                             res_valid, res_data, res_mask, snap_res_data, snap_res_mask));
    end
    if (res_valid === 1'b1 && !(snap_res_valid === 1'b1 && !snap_res_fire))
      res_appeared = cycle;
  endfunction

  function automatic void take_snapshot();
    snap_desc_fire = (desc_valid === 1'b1) && (desc_ready === 1'b1);
    snap_desc_data = desc_data;
    snap_pw_fire = (pw_valid === 1'b1) && (pw_ready === 1'b1);
    snap_pw_slot = pw_slot;
    snap_pw_beat = pw_beat;
    snap_pw_data = pw_data;
    snap_cr_fire = (cr_valid === 1'b1) && (cr_ready === 1'b1);
    snap_cr_data = cr_data;
    snap_res_valid = res_valid;
    snap_res_ready = res_ready;
    snap_res_fire = (res_valid === 1'b1) && (res_ready === 1'b1);
    snap_res_data = res_data;
    snap_res_mask = res_mask;
    snap_res_first = res_first;
    snap_res_last = res_last;
    snap_res_appeared = res_appeared;
  endfunction

  task automatic core_step();
    bench.now_cycle = cycle;

    // edges seen so far with rst_n low or high
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000000)
        rst_high_edges++;
    end
    if (rst_low_edges >= 2)
      core_reset_acted = 1'b1;

    commit_transfers();

    // the core discards its state with the transfers of edges 1 and 2
    if (rst_low_edges == 2) begin
      bench.clear_model();
      desc_wait = -1;
      pw_wait = -1;
      cr_wait = -1;
      bench.core_resets++;
      desc_filler = desc_valid;
      pw_filler = pw_valid;
      cr_filler = cr_valid;
    end

    check_core_outputs();

    // apply a requested change of rst_n
    if (bench.rst_request !== rst_n) begin
      rst_n = bench.rst_request;
      if (!rst_n) begin
        hold_all = 1'b1;
      end else begin
        hold_all = 1'b0;
        desc_valid = 1'b0;
        pw_valid = 1'b0;
        cr_valid = 1'b0;
        desc_filler = 1'b0;
        pw_filler = 1'b0;
        cr_filler = 1'b0;
        desc_wait = -1;
        pw_wait = -1;
        cr_wait = -1;
        pw_ready_seen = 1'b0;
        bench.desc_ready_seen = 1'b0;
        bench.core_release_cycle = cycle;
        if (bench.mode_enable) begin
          bench.desc_ready_due = 1'b1;
          bench.desc_ready_deadline = cycle + 6 + bench.pclk_in_clk(8);
        end
      end
    end

    drive_cr(hold_all);
    drive_pw(hold_all);
    drive_desc(hold_all);
    drive_res_ready(hold_all);
    scan_in = 16'(bench.drive32());
    bench.rst_level = rst_n;
    bench.ports_busy = desc_valid || pw_valid || cr_valid;

    take_snapshot();

    // longest wait of an offered parent beat
    if (rst_n && pw_valid && !pw_ready && !bench.slot_held_in_model())
      pw_wait_run++;
    else
      pw_wait_run = 0;
    if (pw_wait_run > pw_wait_longest)
      pw_wait_longest = pw_wait_run;

    // no transfer for a long time while work is outstanding
    if (bench.busy() && rst_n && !stall_reported && cycle - last_progress > STALL_LIMIT) begin
      bench.fail($sformatf("no transfer for %0d cycles: %0d descriptors, %0d beats, %0d credits, %0d words waiting",
                           STALL_LIMIT, bench.desc_items.size(), bench.pw_items.size(), bench.cr_items.size(),
                           bench.expected.size()));
      stall_reported = 1'b1;
      bench.abort_requested = 1'b1;
    end
    if (!bench.busy() || !rst_n)
      last_progress = cycle;
    if (bench.abort_requested)
      finish_bench();
  endtask

  always @(negedge clk)
    core_step();

  // ---------------------------------------------------------------------------
  // APB master and the pclk domain

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_DONE = 3;

  apb_request_t apb_current = '0;
  apb_result_t  apb_captured = '0;
  int           apb_state = APB_IDLE;
  int           apb_waits = 0;
  int           prst_low_edges = 0;
  int           prst_high_edges = 0;
  logic         apb_reset_acted = 1'b0;

  function automatic void apb_abort();
    apb_result_t result;
    result = '0;
    bench.apb_results.push_back(result);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_state = APB_IDLE;
  endfunction

  task automatic pclk_step();
    if (!presetn) begin
      prst_low_edges++;
      prst_high_edges = 0;
    end else begin
      prst_low_edges = 0;
      if (prst_high_edges < 1000000)
        prst_high_edges++;
    end
    if (prst_low_edges >= 2)
      apb_reset_acted = 1'b1;

    if (apb_reset_acted) begin
      if ($isunknown(apb_pready))
        bench.fail("apb_pready unknown after reset");
      if (prst_low_edges >= 2 || (prst_low_edges == 0 && prst_high_edges >= 1 && prst_high_edges <= 2)) begin
        if (apb_pready !== 1'b0)
          bench.fail("apb_pready high in APB reset");
        else
          bench.pass_check();
      end
    end

    presetn = bench.presetn_request;

    case (apb_state)
      APB_SETUP: begin
        apb_penable = 1'b1;
        if (!apb_current.relaxed && prst_low_edges == 0 && apb_pready !== 1'b0)
          bench.fail($sformatf("apb_pready high in the first access cycle (address %h)", apb_current.addr));
        apb_waits = 0;
        apb_state = APB_ACCESS;
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1) begin
          apb_captured.rdata = apb_prdata;
          apb_captured.slverr = apb_pslverr;
          apb_captured.completed = 1'b1;
          apb_state = APB_DONE;
        end else begin
          apb_waits++;
          if (!apb_current.relaxed && prst_low_edges == 0 && apb_waits == 1)
            bench.fail($sformatf("apb_pready low in the second access cycle (address %h)", apb_current.addr));
          if (prst_low_edges >= 4) begin
            apb_abort();
          end else if (apb_waits > 24) begin
            bench.fail($sformatf("APB access to %h did not complete", apb_current.addr));
            apb_abort();
          end
        end
      end
      APB_DONE: begin
        bench.apb_results.push_back(apb_captured);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = APB_IDLE;
      end
      default: ;
    endcase

    if (apb_state == APB_IDLE) begin
      if (bench.apb_requests.size() > 0 && (presetn || bench.apb_start_in_reset)) begin
        apb_current = bench.apb_requests.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_current.write;
        apb_paddr = apb_current.addr;
        apb_pwdata = apb_current.wdata;
        apb_state = APB_SETUP;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = bench.drive_chance(50);
        apb_paddr = 12'(bench.drive32());
        apb_pwdata = bench.drive32();
      end
    end
  endtask

  always @(negedge pclk)
    pclk_step();

  // ---------------------------------------------------------------------------
  // run selection

  initial begin
    int seed;
    seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("report=%d", bench.report_limit));
    if (!$value$plusargs("test=%s", bench.test_name))
      bench.test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      bench.test_rng = bench.test_rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      bench.drive_rng = bench.drive_rng ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    end
    for (int i = 0; i < bench.test_name.len(); i++)
      bench.test_rng = bench.test_rng ^ (64'(bench.test_name[i]) << (8 * (i % 8)));
    if (bench.test_rng == 0)
      bench.test_rng = 64'h1;
    if (!$value$plusargs("period_ns=%f", bench.clk_period_ns))
      bench.clk_period_ns = 1.0;
    bench.note($sformatf("run %s, seed %0d, clk period %0.3f ns", bench.test_name, seed,
                         bench.clk_period_ns));
    bench.start_bench();
    case (bench.test_name)
      "workload": bench.run_workload();
      "latency": bench.run_latency();
      "triangles": bench.run_triangles();
      "backpressure": bench.run_backpressure();
      "reset_core": bench.run_reset_core();
      "reset_apb": bench.run_reset_apb();
      "limits": bench.run_limits();
      "errors": bench.run_errors();
      "fp": bench.run_fp();
      "apb": bench.run_apb();
      "random": bench.run_random(400);
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #200us;
    bench.fail("watchdog: run did not finish in 200 us");
    finish_bench();
  end

endmodule
