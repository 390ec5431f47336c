// Register block unit testbench

module asu_regs_tb;

  localparam int LANES = 3;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_MODE = 12'h004;
  localparam logic [11:0] ADDRESS_LIMITS = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h010;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_CONFLICT_CYCLES = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'hA5A0_0103;
  localparam int RESET_TUPLE = {1'b1, 3'd3, 6'd32, 6'd32};

  // Drive inputs 20 ps after a clock edge and sample 10 ps after it, so that
  // no check races the design's own flops in either simulator.
  localparam real DRIVE = 0.02;
  localparam real SAMPLE = 0.01;

  // clocks
  real clk_half = 0.5;
  real pclk_half = 2.5;
  real clk_period = 1.0;
  real pclk_period = 5.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #(clk_half);
    clk = ~clk;
  end

  initial begin
    #(real'($urandom % 5000) / 1000.0);
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;

  asu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (1'b0),
    .rst         (rst)
  );

  asu_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (1'b0),
    .rst         (prst)
  );

  // device under test
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cfg_loaded;
  logic        cfg_enable;
  logic [2:0]  cfg_active_lanes;
  logic [5:0]  cfg_open_prims;
  logic [5:0]  cfg_max_count;
  logic [5:0]  event_error = '0;
  logic [2:0]  event_result_words = '0;
  logic        event_stall = 1'b0;
  logic        event_conflict = 1'b0;
  logic        core_idle = 1'b1;

  asu_regs #(
    .LANES (LANES)
  ) dut (
    .pclk               (pclk),
    .prst               (prst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .clk                (clk),
    .rst                (rst),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_active_lanes   (cfg_active_lanes),
    .cfg_open_prims     (cfg_open_prims),
    .cfg_max_count      (cfg_max_count),
    .event_error        (event_error),
    .event_result_words (event_result_words),
    .event_stall        (event_stall),
    .event_conflict     (event_conflict),
    .core_idle          (core_idle)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("  FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // expected registers
  logic       model_enable = 1'b1;
  logic [1:0] model_lanes = 2'd3;
  logic [5:0] model_open_prims = 6'd32;
  logic [5:0] model_max_count = 6'd32;

  function automatic int clamp_limit(input int value);
    if (value == 0)
      return 1;
    if (value > 32)
      return 32;
    return value;
  endfunction

  function automatic int mapped_lanes(input int field);
    if ((field == 0) || (field > LANES))
      return LANES;
    return field;
  endfunction

  function automatic int model_tuple();
    return {model_enable, 3'(mapped_lanes(model_lanes)), model_open_prims, model_max_count};
  endfunction

  function automatic int core_tuple();
    return {cfg_enable, cfg_active_lanes, cfg_open_prims, cfg_max_count};
  endfunction

  function automatic logic [31:0] model_mode();
    return {26'd0, model_lanes, 3'd0, model_enable};
  endfunction

  function automatic logic [31:0] model_limits();
    return {18'd0, model_max_count, 2'd0, model_open_prims};
  endfunction

  // every value set the registers have held, to catch a half-updated capture
  bit tuple_seen[int];

  task automatic note_tuple();
    tuple_seen[model_tuple()] = 1'b1;
  endtask

  task automatic model_reset();
    model_enable = 1'b1;
    model_lanes = 2'd3;
    model_open_prims = 6'd32;
    model_max_count = 6'd32;
    note_tuple();
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDRESS_MODE) begin
      model_enable = data[0];
      model_lanes = data[5:4];
    end
    if (address == ADDRESS_LIMITS) begin
      model_open_prims = 6'(clamp_limit(int'(data[5:0])));
      model_max_count = 6'(clamp_limit(int'(data[13:8])));
    end
    note_tuple();
  endtask

  // core-side monitor
  int half_updates = 0;
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    #(SAMPLE);
    if (monitor_on && cfg_loaded && !tuple_seen.exists(core_tuple())) begin
      half_updates++;
      if (half_updates <= 5)
        $display("  FAIL at %0.3f ns: core holds %h, never written", $realtime, core_tuple());
    end
  end

  // held data is stable for the two receiver periods before every capture
  int unstable_holds = 0;
  logic [15:0]  cfg_hold_before;
  logic [102:0] status_hold_before;
  realtime      cfg_hold_changed[2] = '{0.0, 0.0};
  realtime      status_hold_changed[2] = '{0.0, 0.0};
  logic         cfg_ack_before;
  logic         status_ack_before;

  function automatic bit stable_before(input realtime changed[2], input realtime capture, input real period);
    realtime last;
    last = (changed[1] > capture) ? changed[0] : changed[1];
    return last <= capture - 2.0 * period + 0.002;
  endfunction

  always @(posedge pclk) begin
    #(SAMPLE);
    if ({dut.cfg_hold_enable, dut.cfg_hold_active_lanes, dut.cfg_hold_open_prims, dut.cfg_hold_max_count} !== cfg_hold_before) begin
      cfg_hold_changed[0] = cfg_hold_changed[1];
      cfg_hold_changed[1] = $realtime - SAMPLE;
    end
    cfg_hold_before = {dut.cfg_hold_enable, dut.cfg_hold_active_lanes, dut.cfg_hold_open_prims, dut.cfg_hold_max_count};
    if (monitor_on && !prst && (dut.status_ack !== status_ack_before) && !stable_before(status_hold_changed, $realtime - SAMPLE, pclk_period)) begin
      unstable_holds++;
      if (unstable_holds <= 5)
        $display("  FAIL at %0.3f ns: status snapshot captured within two pclk periods of a change", $realtime);
    end
    status_ack_before = dut.status_ack;
  end

  always @(posedge clk) begin
    #(SAMPLE);
    if ({dut.status_hold_errors, dut.status_hold_results, dut.status_hold_stall_cycles, dut.status_hold_conflict_cycles, dut.status_hold_idle} !== status_hold_before) begin
      status_hold_changed[0] = status_hold_changed[1];
      status_hold_changed[1] = $realtime - SAMPLE;
    end
    status_hold_before = {dut.status_hold_errors, dut.status_hold_results, dut.status_hold_stall_cycles, dut.status_hold_conflict_cycles, dut.status_hold_idle};
    if (monitor_on && !rst && (dut.cfg_ack !== cfg_ack_before) && !stable_before(cfg_hold_changed, $realtime - SAMPLE, clk_period)) begin
      unstable_holds++;
      if (unstable_holds <= 5)
        $display("  FAIL at %0.3f ns: configuration captured within two clk periods of a change", $realtime);
    end
    cfg_ack_before = dut.cfg_ack;
  end

  // core-side event model
  longint model_results = 0;
  longint model_stalls = 0;
  longint model_conflicts = 0;

  logic rst_before = 1'b1;

  always @(posedge clk) begin
    #(SAMPLE);
    if (rst_before) begin
      model_results = 0;
      model_stalls = 0;
      model_conflicts = 0;
    end else begin
      model_results = model_results + event_result_words;
      model_stalls = model_stalls + event_stall;
      model_conflicts = model_conflicts + event_conflict;
    end
    rst_before = rst;
  end

  // APB reset rule: no transfer completes from the third pclk edge after
  // presetn is seen low until the reset ends
  int edges_in_reset = 0;
  int early_ready = 0;

  int stray_errors = 0;

  always @(posedge pclk) begin
    #(SAMPLE);
    if (monitor_on && apb_pslverr && !apb_pready)
      stray_errors++;
    if (!presetn) begin
      edges_in_reset++;
      if ((edges_in_reset >= 2) && apb_pready)
        early_ready++;
    end else if (prst) begin
      if (apb_pready)
        early_ready++;
    end else begin
      edges_in_reset = 0;
    end
  end

  // APB master
  logic [31:0] read_data;
  bit          response_error;
  bit          aborted;
  int          wait_states;
  realtime     access_end;
  realtime     sample_time;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    aborted = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE);
    apb_penable = 1'b1;
    wait_states = 0;
    while (!apb_pready && !aborted) begin
      if (!presetn) begin
        aborted = 1'b1;
      end else begin
        wait_states++;
        @(posedge pclk);
        #(DRIVE);
      end
    end
    sample_time = $realtime - DRIVE;
    read_data = apb_prdata;
    response_error = apb_pslverr;
    if (!aborted) begin
      @(posedge pclk);
      access_end = $realtime;
      #(DRIVE);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted && write && !response_error)
      model_write(address, data);
  endtask

  task automatic pclk_drive_point();
    @(posedge pclk);
    #(DRIVE);
  endtask

  task automatic clk_drive_point();
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    pclk_drive_point();
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    pclk_drive_point();
    apb_access(1'b0, address, '0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_read(address);
    check(!response_error && (read_data == value) && (wait_states == 1),
          $sformatf("%s: read %h err %0d waits %0d, expected %h", what, read_data, response_error, wait_states, value));
  endtask

  // wait for a time in ns
  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // bounds
  real settle = 40.0;
  real worst_config_latency = 0.0;
  real worst_event_latency = 0.0;

  // a MODE or LIMITS write reaches the core within 8 pclk cycles
  task automatic write_and_time(input logic [11:0] address, input logic [31:0] data);
    realtime limit;
    realtime seen;
    apb_write(address, data);
    check(!response_error && (wait_states == 1), $sformatf("write %h to %h accepted", data, address));
    limit = access_end + settle;
    seen = 0;
    while ((seen == 0) && ($realtime < limit + clk_period)) begin
      @(posedge clk);
      #(SAMPLE);
      if ((core_tuple() == model_tuple()) && cfg_loaded)
        seen = $realtime - SAMPLE;
    end
    if ((seen != 0) && ((seen - access_end) / pclk_period > worst_config_latency))
      worst_config_latency = (seen - access_end) / pclk_period;
    check((seen != 0) && (seen <= limit),
          $sformatf("write to %h in the core in time: core %h, expected %h", address, core_tuple(), model_tuple()));
  endtask

  // core event drivers
  task automatic pulse_error(input int bit_index);
    clk_drive_point();
    event_error = 6'(1 << bit_index);
    clk_drive_point();
    event_error = '0;
  endtask

  // an error reaches STATUS within 8 pclk cycles
  task automatic error_and_time(input int bit_index);
    realtime event_time;
    realtime seen;
    pulse_error(bit_index);
    event_time = $realtime - DRIVE;
    seen = 0;
    fork
      begin
        while (seen == 0) begin
          @(posedge pclk);
          #(SAMPLE);
          if (dut.status_sticky[bit_index])
            seen = $realtime - SAMPLE;
        end
      end
      begin
        wait_ns(settle - 2.0 * pclk_period);
        apb_read(ADDRESS_STATUS);
      end
    join
    check(read_data[bit_index], $sformatf("STATUS bit %0d set in time (read at %0.3f, error at %0.3f)", bit_index, sample_time, event_time));
    if ((seen - event_time) / pclk_period > worst_event_latency)
      worst_event_latency = (seen - event_time) / pclk_period;
  endtask

  // resets
  real minimum_reset;

  task automatic reset_both();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_ns(minimum_reset);
    model_reset();
    monitor_on = 1'b1;
    pclk_drive_point();
    presetn = 1'b1;
    clk_drive_point();
    rst_n = 1'b1;
    wait_until_loaded();
  endtask

  task automatic wait_until_loaded();
    int guard;
    guard = 0;
    while ((!cfg_loaded || prst || dut.core_in_reset) && (guard < 1000)) begin
      pclk_drive_point();
      guard++;
    end
    wait_ns(settle);
  endtask

  // first test: reset values
  task automatic test_reset_values();
    $display("  reset values");
    check(cfg_loaded && (core_tuple() == RESET_TUPLE), $sformatf("core holds reset values, %h", core_tuple()));
    expect_read(ADDRESS_ID, ID_VALUE, "ID");
    expect_read(ADDRESS_MODE, 32'h0000_0031, "MODE reset");
    expect_read(ADDRESS_LIMITS, 32'h0000_2020, "LIMITS reset");
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS after reset with the core idle");
    expect_read(ADDRESS_RESULTS, 32'd0, "RESULTS reset");
    expect_read(ADDRESS_STALL_CYCLES, 32'd0, "STALL_CYCLES reset");
    expect_read(ADDRESS_CONFLICT_CYCLES, 32'd0, "CONFLICT_CYCLES reset");
  endtask

  // reads, writes, clamping and the configuration bound
  task automatic test_config();
    logic [31:0] value;
    $display("  MODE and LIMITS");
    write_and_time(ADDRESS_MODE, 32'h0000_0010);
    expect_read(ADDRESS_MODE, 32'h0000_0010, "MODE one lane, disabled");
    write_and_time(ADDRESS_MODE, 32'hFFFF_FFCF);
    expect_read(ADDRESS_MODE, 32'h0000_0001, "MODE lanes 0, reserved bits");
    check(cfg_active_lanes == 3'(LANES), "lane field 0 acts as LANES");
    write_and_time(ADDRESS_LIMITS, 32'h0000_0000);
    expect_read(ADDRESS_LIMITS, 32'h0000_0101, "LIMITS 0 gives 1");
    write_and_time(ADDRESS_LIMITS, 32'hFFFF_2133);
    expect_read(ADDRESS_LIMITS, 32'h0000_2020, "LIMITS 33 and 33 give 32");
    write_and_time(ADDRESS_LIMITS, 32'h0000_3F05);
    expect_read(ADDRESS_LIMITS, 32'h0000_2005, "LIMITS 63 gives 32");
    repeat (6) begin
      value = $urandom;
      write_and_time(($urandom % 2) ? ADDRESS_MODE : ADDRESS_LIMITS, value);
    end
    expect_read(ADDRESS_MODE, model_mode(), "MODE after random writes");
    expect_read(ADDRESS_LIMITS, model_limits(), "LIMITS after random writes");

    // read-only registers ignore writes
    apb_write(ADDRESS_ID, 32'h1234_5678);
    check(!response_error, "write to ID is no error");
    expect_read(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_write(ADDRESS_RESULTS, 32'h1234_5678);
    expect_read(ADDRESS_RESULTS, 32'd0, "RESULTS after a write");
  endtask

  // unmapped addresses
  task automatic test_unmapped();
    logic [11:0] addresses[6];
    $display("  unmapped addresses");
    addresses[0] = 12'h01C;
    addresses[1] = 12'h020;
    addresses[2] = 12'h100;
    addresses[3] = 12'hFFC;
    addresses[4] = 12'h006;
    addresses[5] = 12'h001;
    for (int i = 0; i < 6; i++) begin
      apb_read(addresses[i]);
      check(response_error && (read_data == 0) && (wait_states == 1), $sformatf("read of %h", addresses[i]));
      apb_write(addresses[i], 32'hFFFF_FFFF);
      check(response_error && (wait_states == 1), $sformatf("write to %h", addresses[i]));
    end
    expect_read(ADDRESS_MODE, model_mode(), "MODE untouched by unmapped writes");
    expect_read(ADDRESS_LIMITS, model_limits(), "LIMITS untouched by unmapped writes");
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS untouched by unmapped writes");
  endtask

  // sticky bits, their bound and clearing
  task automatic test_status();
    bit aligned;
    int tries;
    $display("  STATUS errors");
    for (int k = 0; k < 6; k++)
      error_and_time(k);
    expect_read(ADDRESS_STATUS, 32'h0002_003F, "all errors set");
    apb_write(ADDRESS_STATUS, 32'h0000_0000);
    expect_read(ADDRESS_STATUS, 32'h0002_003F, "writing 0 keeps the bits");
    apb_write(ADDRESS_STATUS, 32'hFFFC_0015);
    expect_read(ADDRESS_STATUS, 32'h0002_002A, "writing 1 clears bits 0, 2 and 4 only");
    apb_write(ADDRESS_STATUS, 32'h0000_002A);
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "all clear");

    // start the clearing write so that its write edge is the capture edge
    aligned = 1'b0;
    tries = 0;
    while (!aligned && (tries < 20)) begin
      tries++;
      apb_write(ADDRESS_STATUS, 32'h0000_0008);
      pulse_error(3);
      pclk_drive_point();
      while (!(dut.status_hold_errors[3] && (dut.u_status_request_sync.first_stage != dut.status_request_sync)) && !dut.status_sticky[3])
        pclk_drive_point();
      if (!dut.status_sticky[3]) begin
        fork
          apb_access(1'b1, ADDRESS_STATUS, 32'h0000_0008);
          begin
            @(posedge pclk);
            #(DRIVE + 0.01);
            aligned = dut.status_capture && dut.status_write;
          end
        join
      end
    end
    check(aligned, $sformatf("clearing write met a capture (%0d tries)", tries));
    expect_read(ADDRESS_STATUS, 32'h0002_0008, "error in the clearing cycle stays set");
    apb_write(ADDRESS_STATUS, 32'h0000_003F);
  endtask

  // counters and idle
  task automatic test_counters();
    $display("  counters and IDLE");
    clk_drive_point();
    core_idle = 1'b0;
    wait_ns(settle - 2.0 * pclk_period);
    expect_read(ADDRESS_STATUS, 32'h0000_0000, "IDLE low in time");
    repeat (200) begin
      clk_drive_point();
      event_result_words = 3'($urandom % 4);
      event_stall = 1'($urandom);
      event_conflict = ($urandom % 4) == 0;
    end
    clk_drive_point();
    event_result_words = '0;
    event_stall = 1'b0;
    event_conflict = 1'b0;
    core_idle = 1'b1;
    wait_ns(settle);
    expect_read(ADDRESS_RESULTS, 32'(model_results), "RESULTS");
    expect_read(ADDRESS_STALL_CYCLES, 32'(model_stalls), "STALL_CYCLES");
    expect_read(ADDRESS_CONFLICT_CYCLES, 32'(model_conflicts), "CONFLICT_CYCLES");
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "IDLE high again");
  endtask

  // core reset alone
  task automatic test_core_reset();
    int guard;
    $display("  core reset alone");
    write_and_time(ADDRESS_LIMITS, 32'h0000_0A07);
    clk_drive_point();
    rst_n = 1'b0;
    wait_ns(3.0 * clk_period + 3.0 * pclk_period);
    check(!cfg_loaded, "cfg_loaded low in core reset");
    apb_read(ADDRESS_STATUS);
    check(response_error && read_data[16], "STATUS in core reset gives an error and CORE_RESET");
    check(response_error && (read_data[17] == 1'b0), "IDLE reads 0 in core reset");
    apb_read(ADDRESS_RESULTS);
    check(response_error && (read_data == 0), "RESULTS in core reset gives an error and 0");
    apb_read(ADDRESS_ID);
    check(!response_error && (read_data == ID_VALUE), "ID in core reset");
    apb_read(ADDRESS_MODE);
    check(response_error, "MODE read in core reset is an error");
    apb_write(ADDRESS_MODE, 32'h0000_0020);
    check(response_error, "MODE write in core reset is an error");
    apb_write(ADDRESS_STATUS, 32'h0000_003F);
    check(response_error, "STATUS write in core reset is an error");
    wait_ns(minimum_reset);
    clk_drive_point();
    rst_n = 1'b1;
    fork
      begin
        wait_ns(2.0 * clk_period + settle);
        check(cfg_loaded && (core_tuple() == model_tuple()), $sformatf("core takes the registers again: %h, expected %h", core_tuple(), model_tuple()));
      end
      begin
        // start an access in the first pclk cycle after the core reset is seen to end
        guard = 0;
        pclk_drive_point();
        while (!(dut.core_in_reset && dut.u_core_reset_sync.first_stage == 1'b0) && (guard < 1000)) begin
          pclk_drive_point();
          guard++;
        end
        pclk_drive_point();
        apb_access(1'b0, ADDRESS_MODE, '0);
        check(!response_error && (read_data == model_mode()) && (wait_states == 1), "MODE read in the first cycle after core reset");
      end
    join
    expect_read(ADDRESS_RESULTS, 32'd0, "RESULTS cleared by core reset");
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS after core reset");
  endtask

  // edge at which the APB side first sees the core in reset
  realtime core_reset_seen = 0;
  logic    core_in_reset_before = 1'b0;

  always @(posedge pclk) begin
    #(SAMPLE);
    if (dut.core_in_reset && !core_in_reset_before)
      core_reset_seen = $realtime - SAMPLE;
    core_in_reset_before = dut.core_in_reset;
  end

  // back-to-back reads as the core reset falls
  // Every read takes three pclk cycles, so the fall is swept over three pclk
  // periods in quarter steps. The first cycle with core_in_reset set then
  // meets the access cycle of a read from several points of the pclk cycle.
  // Reads that complete in that cycle are counted, and every register must
  // see at least one.
  task automatic test_core_reset_reads();
    logic [11:0] addresses[4];
    logic [31:0] held[4];
    string       names[4];
    int          first_cycle_reads[4];
    logic [31:0] in_reset;
    realtime     fall_time;
    realtime     since_seen;
    bit          reading;
    $display("  reads as the core reset falls");
    addresses = '{ADDRESS_STATUS, ADDRESS_RESULTS, ADDRESS_STALL_CYCLES, ADDRESS_CONFLICT_CYCLES};
    names = '{"STATUS", "RESULTS", "STALL_CYCLES", "CONFLICT_CYCLES"};
    first_cycle_reads = '{0, 0, 0, 0};
    for (int index = 0; index < 4; index++) begin
      in_reset = (index == 0) ? 32'h0001_0000 : 32'd0;
      for (int point = 0; point < 12; point++) begin
        // deliver results, stalls and conflicts, then let the block rest
        repeat (12) begin
          clk_drive_point();
          event_result_words = 3'd1 + 3'($urandom % 3);
          event_stall = 1'b1;
          event_conflict = 1'b1;
        end
        clk_drive_point();
        event_result_words = '0;
        event_stall = 1'b0;
        event_conflict = 1'b0;
        wait_ns(settle);
        held = '{32'h0002_0000, 32'(model_results), 32'(model_stalls), 32'(model_conflicts)};
        for (int k = 0; k < 4; k++)
          expect_read(addresses[k], held[k], $sformatf("%s at rest before the core reset", names[k]));
        check(held[1] != 0, "RESULTS not 0 before the core reset");

        // read one register back to back while rst_n falls
        reading = 1'b1;
        pclk_drive_point();
        fork
          while (reading) begin
            apb_access(1'b0, addresses[index], '0);
            since_seen = sample_time - core_reset_seen;
            if ((since_seen > pclk_period - 0.005) && (since_seen < pclk_period + 0.005))
              first_cycle_reads[index]++;
            if (response_error)
              check((read_data == in_reset) && (wait_states == 1),
                    $sformatf("%s read in core reset, fall at %0.2f pclk: read %h waits %0d, expected %h", names[index], 0.25 * point, read_data, wait_states, in_reset));
            else
              check((read_data == held[index]) && (wait_states == 1),
                    $sformatf("%s read before the core reset is seen: read %h waits %0d, expected %h", names[index], read_data, wait_states, held[index]));
          end
          begin
            #(0.25 * point * pclk_period);
            rst_n = 1'b0;
            fall_time = $realtime;
            while (core_reset_seen < fall_time)
              pclk_drive_point();
            repeat (3)
              pclk_drive_point();
            reading = 1'b0;
          end
        join

        // release the core reset
        wait_ns(minimum_reset);
        clk_drive_point();
        rst_n = 1'b1;
        wait_until_loaded();
      end
    end
    $display("    reads in the first cycle: STATUS %0d, RESULTS %0d, STALL_CYCLES %0d, CONFLICT_CYCLES %0d",
             first_cycle_reads[0], first_cycle_reads[1], first_cycle_reads[2], first_cycle_reads[3]);
    for (int k = 0; k < 4; k++)
      check(first_cycle_reads[k] > 0, $sformatf("%s read in the first pclk cycle of the core reset (%0d reads)", names[k], first_cycle_reads[k]));
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS after the core resets");
  endtask

  // APB reset alone, with a write open
  // The reset falls either in the setup cycle, so that the write is performed
  // but never completes, or in the first access cycle, so that it completes at
  // the second edge of the reset.
  task automatic test_apb_reset(input bit fall_in_setup);
    int guard;
    int held;
    $display("  APB reset alone, falling in the %s", fall_in_setup ? "setup cycle" : "access cycle");
    write_and_time(ADDRESS_MODE, 32'h0000_0020);
    write_and_time(ADDRESS_LIMITS, 32'h0000_0303);
    pulse_error(1);
    wait_ns(settle);
    held = core_tuple();
    pclk_drive_point();
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_MODE;
    apb_pwdata = 32'h0000_0011;
    tuple_seen[{1'b1, 3'd1, model_open_prims, model_max_count}] = 1'b1;
    if (fall_in_setup) begin
      #(0.3 * pclk_period);
      presetn = 1'b0;
      pclk_drive_point();
      apb_penable = 1'b1;
    end else begin
      pclk_drive_point();
      apb_penable = 1'b1;
      #(0.3 * pclk_period);
      presetn = 1'b0;
    end
    repeat (4)
      pclk_drive_point();
    check(early_ready == 0, "open write does not complete from the third edge of the APB reset");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    model_reset();
    check((core_tuple() == held) || (core_tuple() == {1'b1, 3'd1, 6'd3, 6'd3}), "core keeps its values in APB reset, or takes the write that completed");
    wait_ns(minimum_reset);
    pclk_drive_point();
    #(0.4 * pclk_period);
    presetn = 1'b1;
    fork
      begin
        wait_ns(settle);
        check(core_tuple() == RESET_TUPLE, $sformatf("core has reset values in time after presetn rises: %h", core_tuple()));
      end
      begin
        // start an access in the first pclk cycle after the reset ends
        guard = 0;
        pclk_drive_point();
        while (!(prst && u_apb_reset.first_stage) && (guard < 1000)) begin
          pclk_drive_point();
          guard++;
        end
        pclk_drive_point();
        apb_access(1'b0, ADDRESS_MODE, '0);
        check(!response_error && (read_data == 32'h0000_0031) && (wait_states == 1), "MODE read in the first cycle after APB reset");
      end
    join
    expect_read(ADDRESS_LIMITS, 32'h0000_2020, "LIMITS after APB reset");
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS after APB reset");
    expect_read(ADDRESS_RESULTS, 32'(model_results), "RESULTS kept through APB reset");
  endtask

  // random traffic with resets of either side
  bit traffic_on;
  int core_resets;
  int apb_resets;
  int counter_drops;
  realtime last_core_reset = 0;

  always @(posedge clk) begin
    #(SAMPLE);
    if (rst)
      last_core_reset = $realtime;
  end

  task automatic traffic_apb();
    logic [11:0] address;
    logic [31:0] value;
    while (traffic_on) begin
      if (!presetn || prst) begin
        pclk_drive_point();
      end else begin
        value = $urandom;
        case ($urandom % 6)
          0: address = ADDRESS_MODE;
          1: address = ADDRESS_LIMITS;
          2: address = ADDRESS_STATUS;
          3: address = ADDRESS_RESULTS;
          4: address = ADDRESS_ID;
          default: address = ADDRESS_STALL_CYCLES;
        endcase
        if (address == ADDRESS_MODE)
          tuple_seen[{value[0], 3'(mapped_lanes(int'(value[5:4]))), model_open_prims, model_max_count}] = 1'b1;
        if (address == ADDRESS_LIMITS)
          tuple_seen[{model_enable, 3'(mapped_lanes(model_lanes)), 6'(clamp_limit(int'(value[5:0]))), 6'(clamp_limit(int'(value[13:8])))}] = 1'b1;
        if ((address == ADDRESS_MODE) || (address == ADDRESS_LIMITS) || (address == ADDRESS_STATUS)) begin
          apb_write(address, value);
        end else begin
          apb_read(address);
          if (!aborted && !response_error && (address == ADDRESS_RESULTS) && ($realtime > last_core_reset + settle)) begin
            if (read_data > 32'(model_results))
              counter_drops++;
          end
        end
        repeat ($urandom % 4)
          pclk_drive_point();
      end
    end
  endtask

  task automatic traffic_core();
    while (traffic_on) begin
      clk_drive_point();
      event_result_words = 3'($urandom % 4);
      event_stall = ($urandom % 3) == 0;
      event_conflict = ($urandom % 5) == 0;
      event_error = (($urandom % 50) == 0) ? 6'($urandom) : 6'd0;
      core_idle = 1'($urandom);
    end
    clk_drive_point();
    event_result_words = '0;
    event_stall = 1'b0;
    event_conflict = 1'b0;
    event_error = '0;
    core_idle = 1'b1;
  endtask

  task automatic traffic_resets(input int rounds);
    repeat (rounds) begin
      wait_ns(real'($urandom % 400) * clk_period * 0.25 + 10.0);
      if ($urandom % 2) begin
        core_resets++;
        rst_n = 1'b0;
        wait_ns(minimum_reset + real'($urandom % 100) * 0.1 * pclk_period);
        rst_n = 1'b1;
      end else begin
        apb_resets++;
        presetn = 1'b0;
        wait_ns(minimum_reset + real'($urandom % 100) * 0.1 * pclk_period);
        model_reset();
        presetn = 1'b1;
      end
    end
  endtask

  task automatic test_traffic(input int rounds);
    $display("  traffic with %0d resets of either side", rounds);
    core_resets = 0;
    apb_resets = 0;
    counter_drops = 0;
    traffic_on = 1'b1;
    fork
      traffic_apb();
      traffic_core();
      begin
        traffic_resets(rounds);
        traffic_on = 1'b0;
      end
    join
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_until_loaded();
    $display("    %0d core resets, %0d APB resets", core_resets, apb_resets);
    check(counter_drops == 0, $sformatf("RESULTS never above the count (%0d reads above)", counter_drops));
    check(cfg_loaded && (core_tuple() == model_tuple()), $sformatf("core ends with the registers: %h, expected %h", core_tuple(), model_tuple()));
    expect_read(ADDRESS_MODE, model_mode(), "MODE after traffic");
    expect_read(ADDRESS_LIMITS, model_limits(), "LIMITS after traffic");
    expect_read(ADDRESS_RESULTS, 32'(model_results), "RESULTS after traffic");
    expect_read(ADDRESS_STALL_CYCLES, 32'(model_stalls), "STALL_CYCLES after traffic");
    expect_read(ADDRESS_CONFLICT_CYCLES, 32'(model_conflicts), "CONFLICT_CYCLES after traffic");
    apb_write(ADDRESS_STATUS, 32'h0000_003F);
    expect_read(ADDRESS_STATUS, 32'h0002_0000, "STATUS clears after traffic");
  endtask

  // one clock ratio
  task automatic run_ratio(input real core_period, input real apb_period, input bit with_bounds);
    clk_period = core_period;
    pclk_period = apb_period;
    clk_half = core_period / 2.0;
    pclk_half = apb_period / 2.0;
    settle = with_bounds ? 8.0 * apb_period : 12.0 * (core_period + apb_period);
    minimum_reset = 3.0 * (core_period + apb_period) + 2.0 * ((core_period > apb_period) ? core_period : apb_period);
    $display("clk %0.3f ns, pclk %0.3f ns, crossing bounds %0.1f ns%s", core_period, apb_period, settle, with_bounds ? " (8 pclk)" : "");
    reset_both();
    test_reset_values();
    test_config();
    test_unmapped();
    test_status();
    test_counters();
    test_core_reset_reads();
    test_core_reset();
    test_apb_reset(1'b1);
    test_apb_reset(1'b0);
    test_traffic(40);
    $display("  worst latency: configuration %0.2f pclk after the access, error %0.2f pclk", worst_config_latency, worst_event_latency);
    worst_config_latency = 0.0;
    worst_event_latency = 0.0;
  endtask

  initial begin
    note_tuple();
    run_ratio(1.0, 5.0, 1'b1);
    run_ratio(1.0, 3.7, 1'b1);
    run_ratio(1.3, 5.9, 1'b1);
    run_ratio(0.9, 2.1, 1'b1);
    run_ratio(7.1, 5.0, 1'b0);
    check(unstable_holds == 0, $sformatf("held data stable before every capture (%0d captures too close to a change)", unstable_holds));
    check(stray_errors == 0, $sformatf("pslverr only with pready (%0d cycles without)", stray_errors));
    check(half_updates == 0, $sformatf("no half-updated configuration in the core (%0d seen)", half_updates));
    check(early_ready == 0, $sformatf("no pready from the third edge of an APB reset (%0d seen)", early_ready));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(2ms);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
