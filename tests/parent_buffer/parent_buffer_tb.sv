// Parent buffer unit testbench

module parent_buffer_tb;

  localparam int MISMATCH_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 100000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             pw_valid = 1'b0;
  logic             pw_ready;
  logic [5:0]       pw_slot = '0;
  logic [1:0]       pw_beat = '0;
  logic [255:0]     pw_data = '0;
  logic             write_hold = 1'b0;
  logic             issue_waits = 1'b0;
  logic             cr_valid = 1'b0;
  logic             cr_ready;
  logic [7:0]       cr_data = '0;
  logic [2:0][5:0]  prim_slots = '0;
  logic             prim_blocked_count;
  logic             prim_blocked_beat;
  logic             prim_open = 1'b0;
  logic [3:0]       a_request = '0;
  logic [3:0][7:0]  a_row = '0;
  logic [3:0]       a_grant;
  logic [3:0]       b_request = '0;
  logic [3:0][7:0]  b_row = '0;
  logic [3:0]       b_grant;
  logic [3:0][63:0] read_data;
  logic [3:0]       read_valid_a;
  logic [3:0]       read_valid_b;
  logic             event_credit_error;
  logic             event_held_slot;
  logic             idle;

  asu_parent_buffer dut (.*);

  always #0.5 clk = ~clk;

  // stimulus knobs, in percent
  int write_percent;
  int hold_percent;
  int wait_percent;
  int held_write_percent;
  int credit_percent;
  int bad_credit_percent;
  int prim_percent;
  int read_a_percent;
  int read_b_percent;
  int prim_slot_range;
  bit reset_request = 1'b1;

  // reference model
  logic [63:0]  memory [4][256];
  bit           memory_known [4][256];
  int           count [64];
  int           outstanding [64];
  int           skid_size;
  int           skid_slot [2];
  int           skid_beat [2];
  logic [255:0] skid_data [2];
  bit           pending_valid;
  int           pending_slots [3];
  bit           credit_valid;
  bit           credit_counted;
  int           credit_slot;
  int           credit_references;
  bit           offer_counted;
  bit           write_taken = 1'b1;
  bit           pw_ready_state;
  int           low_cycles;
  bit           cr_ready_state;
  bit           credit_error_state;
  bit           held_event_state;
  bit           launched_a [4];
  bit           launched_b [4];
  logic [63:0]  launched_data [4];
  bit           launched_known [4];
  bit           valid_a_state [4];
  bit           valid_b_state [4];
  logic [63:0]  captured [4];
  bit           captured_known [4];

  // predictions for the current cycle
  bit           writing;
  bit           head_held;
  bit [3:0]     expect_a_grant;
  bit [3:0]     expect_b_grant;
  bit           expect_blocked_count;
  bit           expect_blocked_beat;
  bit           expect_yield;
  bit           expect_limit;

  // results and coverage
  int passed = 0;
  int failed = 0;
  int cycle_number = 0;
  int seen_blocked_count = 0;
  int seen_blocked_beat = 0;
  int seen_held = 0;
  int seen_credit_error = 0;
  int seen_meeting = 0;
  int seen_port_conflict = 0;
  int seen_write_conflict = 0;
  int seen_skid_full = 0;
  int seen_yield = 0;
  int seen_yield_limit = 0;
  int seen_full_count = 0;
  int seen_beat_beside_prim = 0;
  int beats_written = 0;
  int prims_opened = 0;

  // draw numbers from a seeded xorshift so both simulators see the same traffic
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = draw();
    return value;
  endfunction

  task automatic check(string name, logic [63:0] got, logic [63:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MISMATCH_LIMIT)
        $display("FAIL cycle %0d %s: expected %h got %h", cycle_number, name, expected, got);
    end
  endtask

  // model outputs that depend on this cycle's inputs
  function automatic void predict();
    head_held = skid_size > 0 && count[skid_slot[0]] != 0;
    writing = skid_size > 0 && !head_held;
    for (int b = 0; b < 4; b++) begin
      expect_a_grant[b] = a_request[b] && !writing;
      expect_b_grant[b] = b_request[b] && !a_request[b] && !writing;
    end
    expect_yield = prim_open || ((a_request | b_request) != 4'd0 && (writing || issue_waits));
    expect_limit = low_cycles >= 14;
    expect_blocked_count = 1'b0;
    expect_blocked_beat = 1'b0;
    for (int i = 0; i < 3; i++) begin
      int total;
      total = count[prim_slots[i]];
      for (int j = 0; j < 3; j++) begin
        if (prim_slots[j] == prim_slots[i])
          total++;
        if (pending_valid && pending_slots[j] == prim_slots[i])
          total++;
      end
      if (total > 255)
        expect_blocked_count = 1'b1;
      for (int e = 0; e < skid_size; e++)
        if (skid_slot[e] == prim_slots[i] && !(writing && e == 0))
          expect_blocked_beat = 1'b1;
    end
  endfunction

  // compare every output in the current cycle
  task automatic check_outputs();
    check("pw_ready", pw_ready, pw_ready_state && !rst);
    check("cr_ready", cr_ready, cr_ready_state && !rst);
    check("a_grant", a_grant, expect_a_grant);
    check("b_grant", b_grant, expect_b_grant);
    check("prim_blocked_count", prim_blocked_count, expect_blocked_count);
    check("prim_blocked_beat", prim_blocked_beat, expect_blocked_beat);
    check("event_credit_error", event_credit_error, credit_error_state);
    check("event_held_slot", event_held_slot, held_event_state);
    check("idle", idle, skid_size == 0);
    for (int b = 0; b < 4; b++) begin
      check($sformatf("read_valid_a[%0d]", b), read_valid_a[b], valid_a_state[b]);
      check($sformatf("read_valid_b[%0d]", b), read_valid_b[b], valid_b_state[b]);
      if (captured_known[b])
        check($sformatf("read_data[%0d]", b), read_data[b], captured[b]);
    end
  endtask

  // advance the model over one clock edge
  function automatic void step();
    int  row;
    bit  push;
    bit  credit_taken;

    push = pw_valid && pw_ready_state && !rst;
    credit_taken = cr_valid && cr_ready_state && !rst;
    write_taken = !pw_valid || push;

    // capture reads and move the read pipeline
    for (int b = 0; b < 4; b++) begin
      if (launched_a[b] || launched_b[b]) begin
        captured[b] = launched_data[b];
        captured_known[b] = launched_known[b];
      end
      valid_a_state[b] = !rst && launched_a[b];
      valid_b_state[b] = !rst && launched_b[b];
      launched_a[b] = !rst && expect_a_grant[b];
      launched_b[b] = !rst && expect_b_grant[b];
      if (expect_a_grant[b] || expect_b_grant[b]) begin
        row = expect_a_grant[b] ? a_row[b] : b_row[b];
        launched_data[b] = memory[b][row];
        launched_known[b] = memory_known[b][row];
      end
    end

    // write the head beat, one row in every bank
    if (writing) begin
      for (int i = 0; i < 4; i++) begin
        int bank;
        bank = (i + skid_slot[0]) % 4;
        memory[bank][4 * skid_slot[0] + skid_beat[0]] = skid_data[0][64*i +: 64];
        memory_known[bank][4 * skid_slot[0] + skid_beat[0]] = 1'b1;
      end
    end

    if (rst) begin
      foreach (count[s]) begin
        count[s] = 0;
        outstanding[s] = 0;
      end
      skid_size = 0;
      pending_valid = 1'b0;
      credit_valid = 1'b0;
      pw_ready_state = 1'b0;
      low_cycles = 0;
      cr_ready_state = 1'b0;
      credit_error_state = 1'b0;
      held_event_state = 1'b0;
      return;
    end

    // judge the credit before the PRIM's references land
    credit_error_state = 1'b0;
    if (credit_valid) begin
      if (credit_references == 0 || credit_references > count[credit_slot]) begin
        credit_error_state = 1'b1;
        if (credit_counted)
          outstanding[credit_slot] += credit_references;
      end else begin
        count[credit_slot] -= credit_references;
        if (!credit_counted)
          outstanding[credit_slot] -= credit_references;
        if (outstanding[credit_slot] < 0)
          outstanding[credit_slot] = 0;
      end
    end
    if (pending_valid)
      for (int j = 0; j < 3; j++)
        count[pending_slots[j]]++;

    // retire and accept beats
    held_event_state = head_held;
    if (writing) begin
      skid_slot[0] = skid_slot[1];
      skid_beat[0] = skid_beat[1];
      skid_data[0] = skid_data[1];
      skid_size--;
    end
    if (push) begin
      skid_slot[skid_size] = pw_slot;
      skid_beat[skid_size] = pw_beat;
      skid_data[skid_size] = pw_data;
      skid_size++;
    end
    low_cycles = pw_ready_state ? 0 : (low_cycles < 15 ? low_cycles + 1 : 15);
    pw_ready_state = !((write_hold || expect_yield) && !expect_limit) && skid_size < 2;

    // register the PRIM and the credit
    pending_valid = prim_open;
    for (int j = 0; j < 3; j++) begin
      pending_slots[j] = prim_slots[j];
      if (prim_open)
        outstanding[prim_slots[j]]++;
    end
    credit_valid = credit_taken;
    credit_counted = offer_counted;
    credit_slot = cr_data[5:0];
    credit_references = cr_data[7:6];
    cr_ready_state = 1'b1;
  endfunction

  // choose the inputs of one cycle
  task automatic drive();
    rst = reset_request;

    // parent write, held until taken
    if (write_taken) begin
      pw_valid = chance(write_percent);
      pw_slot = below(64);
      if (chance(held_write_percent))
        pw_slot = below(prim_slot_range);
      else
        for (int tries = 0; tries < 8 && count[pw_slot] != 0; tries++)
          pw_slot = below(64);
      pw_beat = below(4);
      pw_data = random_beat();
    end
    write_hold = chance(hold_percent);
    issue_waits = chance(wait_percent);

    // PRIM, opened only when the buffer allows it
    for (int j = 0; j < 3; j++)
      prim_slots[j] = below(prim_slot_range);
    prim_open = 1'b0;

    // credit: a good one for an outstanding reference, or a random one
    cr_valid = chance(credit_percent);
    offer_counted = 1'b0;
    if (chance(bad_credit_percent)) begin
      cr_data = {2'(below(4)), 6'(chance(50) ? prim_slots[0] : below(64))};
    end else begin
      int slot;
      int references;
      slot = below(64);
      if (skid_size != 0 && chance(50))
        slot = skid_slot[0];
      for (int tries = 0; tries < 64 && outstanding[slot] == 0; tries++)
        slot = (slot + 1) % 64;
      references = 1 + below(3);
      if (references > outstanding[slot])
        references = outstanding[slot];
      cr_data = {2'(references), 6'(slot)};
      if (cr_valid && cr_ready_state && !rst && references != 0) begin
        outstanding[slot] -= references;
        offer_counted = 1'b1;
      end
    end

    // reads on both ports
    for (int b = 0; b < 4; b++) begin
      a_request[b] = chance(read_a_percent);
      b_request[b] = chance(read_b_percent);
      a_row[b] = below(256);
      b_row[b] = below(256);
    end

    predict();
    if (chance(prim_percent) && !expect_blocked_count && !expect_blocked_beat)
      prim_open = 1'b1;
    predict();
  endtask

  // note what this cycle covers
  function automatic void cover_cycle();
    if (expect_blocked_count)
      seen_blocked_count++;
    if (expect_blocked_beat)
      seen_blocked_beat++;
    if (head_held)
      seen_held++;
    if (credit_error_state)
      seen_credit_error++;
    if (cr_valid && cr_ready_state && !rst && prim_open && cr_data[5:0] == prim_slots[0])
      seen_meeting++;
    if (pw_valid && pw_ready_state && !rst && prim_open &&
        (pw_slot == prim_slots[0] || pw_slot == prim_slots[1] || pw_slot == prim_slots[2]))
      seen_beat_beside_prim++;
    if (|(a_request & b_request))
      seen_port_conflict++;
    if (writing && |(a_request | b_request))
      seen_write_conflict++;
    if (skid_size == 2)
      seen_skid_full++;
    if (expect_yield && !write_hold && !expect_limit)
      seen_yield++;
    if (expect_limit && (write_hold || expect_yield))
      seen_yield_limit++;
    if (writing)
      beats_written++;
    if (prim_open)
      prims_opened++;
    foreach (count[s])
      if (count[s] == 255)
        seen_full_count++;
  endfunction

  task automatic run_cycle();
    @(negedge clk);
    drive();
    #0.25;
    check_outputs();
    cover_cycle();
    @(posedge clk);
    step();
    cycle_number++;
  endtask

  task automatic run_phase(string name, int cycles);
    int failed_before;
    int beats_before;
    int prims_before;
    failed_before = failed;
    beats_before = beats_written;
    prims_before = prims_opened;
    repeat (cycles)
      run_cycle();
    $display("phase %s: %0d cycles, %0d beats written, %0d PRIMs, %0d failures",
             name, cycles, beats_written - beats_before, prims_opened - prims_before,
             failed - failed_before);
  endtask

  task automatic set_traffic(int write, int hold, int held_write, int credit, int bad_credit,
                             int prim, int read_a, int read_b, int slot_range, int issue_wait = 0);
    write_percent = write;
    hold_percent = hold;
    wait_percent = issue_wait;
    held_write_percent = held_write;
    credit_percent = credit;
    bad_credit_percent = bad_credit;
    prim_percent = prim;
    read_a_percent = read_a;
    read_b_percent = read_b;
    prim_slot_range = slot_range;
  endtask

  // wait for pw_ready, reset with every valid offered, and offer everything
  // again in the first cycles after the release
  task automatic reset_in_traffic(int cycles);
    int waited;
    set_traffic(100, 0, 0, 100, 10, 30, 50, 50, 64);
    waited = 0;
    while (waited < 20 || (!pw_ready_state && waited < 1000)) begin
      run_cycle();
      waited++;
    end
    $display("phase flowing: %0d cycles", waited);
    reset_request = 1'b1;
    run_phase("reset", cycles);
    reset_request = 1'b0;
    run_phase("reset release", 3);
  endtask

  task automatic cover_check(string name, int hits);
    check({"coverage ", name}, 64'(hits != 0), 64'd1);
    $display("  %s: %0d", name, hits);
  endtask

  initial begin
    int seed;

    // +seed=N gives the same traffic in every simulator
    random_state = $urandom;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    $display("parent buffer unit test, seed state %h", random_state);

    foreach (memory_known[b, r])
      memory_known[b][r] = 1'b0;
    foreach (captured_known[b])
      captured_known[b] = 1'b0;

    // reset with traffic offered
    set_traffic(90, 0, 0, 90, 100, 0, 50, 50, 64);
    reset_request = 1'b1;
    run_phase("reset", 4);
    reset_request = 1'b0;

    // fill every row once, then mixed traffic
    set_traffic(95, 0, 0, 0, 0, 0, 20, 20, 64);
    run_phase("fill", 1500);
    set_traffic(60, 10, 5, 80, 5, 30, 40, 40, 64, 20);
    run_phase("mixed", 6000);

    // beats in every cycle while issue waits on the readers
    set_traffic(100, 0, 0, 80, 5, 10, 10, 30, 64, 90);
    run_phase("waiting issue", 1500);

    // hold credits back until counts reach 255, then drain
    set_traffic(20, 0, 0, 0, 0, 90, 30, 30, 2);
    run_phase("fan", 400);
    set_traffic(20, 0, 0, 100, 0, 10, 30, 30, 2);
    run_phase("drain", 400);
    set_traffic(20, 0, 0, 20, 0, 100, 30, 30, 1);
    run_phase("fan", 300);
    set_traffic(20, 0, 0, 100, 0, 0, 30, 30, 1);
    run_phase("drain", 200);

    // write held slots, back to back
    set_traffic(100, 0, 50, 70, 0, 30, 30, 30, 8);
    run_phase("held", 2000);

    // error credits
    set_traffic(40, 10, 5, 90, 40, 30, 30, 30, 4);
    run_phase("errors", 1500);

    // reset in mid-traffic, then traffic from the first cycle after it
    set_traffic(80, 5, 20, 80, 10, 30, 50, 50, 8);
    run_phase("busy", 300);
    reset_in_traffic(3);
    set_traffic(80, 5, 20, 80, 10, 30, 50, 50, 8);
    run_phase("after reset", 2000);
    set_traffic(60, 20, 10, 80, 5, 30, 60, 60, 64);
    run_phase("mixed", 2000);
    reset_in_traffic(1);
    set_traffic(60, 20, 10, 80, 5, 30, 60, 60, 64);
    run_phase("after reset", 2000);

    $display("coverage:");
    cover_check("blocked count", seen_blocked_count);
    cover_check("blocked beat", seen_blocked_beat);
    cover_check("held beat", seen_held);
    cover_check("credit error", seen_credit_error);
    cover_check("credit and PRIM", seen_meeting);
    cover_check("beat and PRIM", seen_beat_beside_prim);
    cover_check("port conflict", seen_port_conflict);
    cover_check("write conflict", seen_write_conflict);
    cover_check("skid full", seen_skid_full);
    cover_check("yield to a read", seen_yield);
    cover_check("yield limit", seen_yield_limit);
    cover_check("count at 255", seen_full_count);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "parent buffer unit test failed");
    $finish;
  end

  // stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
  end

endmodule
