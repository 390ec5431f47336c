// Delta unit testbench

module asu_delta_unit_tb;

  localparam int MISMATCH_LIMIT = 8;
  localparam int DRAIN_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 200000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             stall = 1'b0;
  logic [5:0]       cfg_open_prims = 6'd32;
  logic [31:0]      tag_in_use = '0;
  logic             open_valid = 1'b0;
  logic [4:0]       open_tag = '0;
  logic [2:0][5:0]  open_slots = '0;
  logic [4:0]       open_count = '0;
  logic [4:0]       lookup_tag;
  logic [2:0][5:0]  lookup_slots;
  logic [4:0]       lookup_count;
  logic             priority_valid = 1'b0;
  logic [4:0]       priority_tag = '0;
  logic [2:0][5:0]  priority_slots = '0;
  logic [4:0]       priority_count = '0;
  logic [31:0]      zero_tags;
  logic [31:0]      busy_tags;
  logic [3:0]       b_request;
  logic [3:0][7:0]  b_row;
  logic [3:0]       b_grant;
  logic [3:0][63:0] read_data = '0;
  logic             out_valid;
  logic [4:0]       out_tag;
  logic [3:0]       out_pair;
  logic [63:0]      out_a0;
  logic [63:0]      out_d1;
  logic [63:0]      out_d2;
  logic             out_room;
  logic             out_hold = 1'b0;
  logic             write_valid;
  logic [7:0]       write_row;
  logic [127:0]     write_d1;
  logic [127:0]     write_d2;
  logic             write_room = 1'b1;
  logic [31:0]      buffer_tags = '0;

  asu_delta dut (.*);

  always #0.5 clk = ~clk;

  // parent banks, granted in the cycle of the request
  logic [3:0] bank_free = 4'hF;

  assign b_grant = b_request & bank_free;

  // tag table of the scheduler
  logic [2:0][5:0] table_slots [32];
  logic [4:0]      table_count [32];

  assign lookup_slots = table_slots[lookup_tag];
  assign lookup_count = table_count[lookup_tag];

  // parent words, small integers so that every difference is exact
  int values [4][256][2];

  // stimulus knobs, in percent
  int bank_percent;
  int stall_percent;
  int hold_percent;
  int room_percent;
  int open_percent;
  int request_percent;
  int free_percent;
  int slot_range;
  int count_range;
  bit reset_request = 1'b1;

  // directed events for the coming cycle
  bit              open_now = 1'b0;
  int              open_now_tag;
  logic [2:0][5:0] open_now_slots;
  int              open_now_count;
  bit              request_now = 1'b0;
  int              request_now_tag;
  bit              free_now [32];
  logic [3:0]      bank_mask = 4'hF;

  // reference model
  bit         in_use [32];
  bit         was_in_use [32];
  bit         opened_earlier [32];
  int         next_pair [32];
  bit         formed [32];
  bit         restart_allowed [32];
  bit         requested [32];
  bit         started_seen [32];
  int         beats_of [32];
  int         first_beat_cycle [32];
  int         last_beat_cycle [32];
  int         outstanding_request;
  bit         row_open;
  int         row_tag;
  int         row_pair;
  logic [31:0] busy_before;
  bit         launched [2][4];
  int         launched_row [2][4];
  bit         granted_now [4];
  int         granted_row [4];

  // observations of the current cycle
  logic [31:0] busy_seen = '0;
  logic [31:0] zero_seen = '0;
  bit         out_valid_seen;
  bit         requests_seen;

  // results
  int passed = 0;
  int failed = 0;
  int shown = 0;
  int cycle_number = 0;
  int reads_granted = 0;
  int reads_expected = 0;
  int beats = 0;
  int natural_starts = 0;
  int restarts_asked = 0;
  int restart_beats = 0;
  int limit_blocks = 0;

  // draw numbers from a seeded xorshift so every simulator sees the same traffic
  int unsigned random_state = 32'h2468_ACE1;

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

  task automatic check(string name, logic [127:0] got, logic [127:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      shown++;
      if (shown <= MISMATCH_LIMIT)
        $display("FAIL cycle %0d %s: expected %0h got %0h", cycle_number, name, expected, got);
    end
  endtask

  task automatic check_count(string name, int got, int expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      shown++;
      if (shown <= MISMATCH_LIMIT)
        $display("FAIL cycle %0d %s: expected %0d got %0d", cycle_number, name, expected, got);
    end
  endtask

  task automatic require(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      shown++;
      if (shown <= MISMATCH_LIMIT)
        $display("FAIL cycle %0d %s", cycle_number, what);
    end
  endtask

  // FP32 pattern of an integer below 2^24 in magnitude
  function automatic logic [31:0] float_of(int value);
    logic [31:0] magnitude;
    int          top;
    if (value == 0)
      return 32'd0;
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    top = 0;
    for (int i = 0; i < 24; i++)
      if (magnitude[i])
        top = i;
    magnitude = magnitude << (23 - top);
    return {value < 0, 8'(127 + top), magnitude[22:0]};
  endfunction

  // pair k of slot s lies in bank (k + s) mod 4, row 4s + k div 4
  function automatic int parent_value(int slot, int pair, int word);
    return values[(pair + slot) % 4][4 * slot + pair / 4][word];
  endfunction

  function automatic logic [63:0] parent_pair(int slot, int pair);
    return {float_of(parent_value(slot, pair, 1)), float_of(parent_value(slot, pair, 0))};
  endfunction

  function automatic logic [63:0] difference(int slot, int base, int pair);
    return {float_of(parent_value(slot, pair, 1) - parent_value(base, pair, 1)),
            float_of(parent_value(slot, pair, 0) - parent_value(base, pair, 0))};
  endfunction

  function automatic int last_pair(int tag);
    return int'(table_count[tag][4:1]);
  endfunction

  // a slot named twice is read once
  function automatic int reads_per_pair(int tag);
    logic [2:0][5:0] slots;
    slots = table_slots[tag];
    return 1 + int'(slots[1] != slots[0]) + int'(slots[2] != slots[0] && slots[2] != slots[1]);
  endfunction

  function automatic int tags_started_in_use(int except);
    int total;
    total = 0;
    for (int t = 0; t < 32; t++)
      if (t != except && in_use[t] && started_seen[t])
        total++;
    return total;
  endfunction

  function automatic bit all_formed();
    for (int t = 0; t < 32; t++)
      if (in_use[t] && !formed[t])
        return 1'b0;
    return 1'b1;
  endfunction

  // open a tag as the scheduler does, with its table entry and tag_in_use in the same cycle
  function automatic void open_tag_now(int tag, logic [2:0][5:0] slots, int count);
    open_valid = 1'b1;
    open_tag = 5'(tag);
    open_slots = slots;
    open_count = 5'(count);
    table_slots[tag] = slots;
    table_count[tag] = 5'(count);
    in_use[tag] = 1'b1;
    opened_earlier[tag] = 1'b0;
    next_pair[tag] = 0;
    formed[tag] = 1'b0;
    restart_allowed[tag] = 1'b0;
    requested[tag] = 1'b0;
    started_seen[tag] = 1'b0;
    beats_of[tag] = 0;
    first_beat_cycle[tag] = -1;
    last_beat_cycle[tag] = -1;
  endfunction

  function automatic void ask_restart_now(int tag);
    priority_valid = 1'b1;
    priority_tag = 5'(tag);
    priority_slots = table_slots[tag];
    priority_count = table_count[tag];
    requested[tag] = 1'b1;
    restarts_asked++;
  endfunction

  // choose the inputs of one cycle
  task automatic drive();
    rst = reset_request;

    // tags leave use one cycle after they are chosen
    for (int t = 0; t < 32; t++) begin
      was_in_use[t] = in_use[t];
      if (free_now[t])
        in_use[t] = 1'b0;
      free_now[t] = 1'b0;
    end

    // open a PRIM, directed or random
    open_valid = 1'b0;
    if (open_now) begin
      open_tag_now(open_now_tag, open_now_slots, open_now_count);
      open_now = 1'b0;
    end else if (!reset_request && chance(open_percent)) begin
      int tag;
      tag = below(32);
      for (int tries = 0; tries < 32 && (in_use[tag] || was_in_use[tag]); tries++)
        tag = (tag + 1) % 32;
      if (!in_use[tag] && !was_in_use[tag]) begin
        logic [2:0][5:0] slots;
        for (int j = 0; j < 3; j++)
          slots[j] = 6'(below(slot_range));
        open_tag_now(tag, slots, below(count_range));
      end
    end

    // restart request, registered as in the scheduler
    priority_valid = 1'b0;
    if (request_now) begin
      ask_restart_now(request_now_tag);
      request_now = 1'b0;
    end

    for (int t = 0; t < 32; t++)
      tag_in_use[t] = in_use[t];

    // bank grants and returning rows
    for (int b = 0; b < 4; b++) begin
      bank_free[b] = bank_mask[b] & chance(bank_percent);
      if (launched[1][b])
        read_data[b] = {float_of(values[b][launched_row[1][b]][1]), float_of(values[b][launched_row[1][b]][0])};
      else
        read_data[b] = {draw(), draw()};
    end

    stall = chance(stall_percent);
    out_hold = chance(hold_percent);
    write_room = chance(room_percent);
  endtask

  // one beat leaving the subtractor output
  task automatic check_beat(int tag, int pair);
    logic [2:0][5:0] slots;
    bit              restart;

    slots = table_slots[tag];
    check($sformatf("a0 of tag %0d pair %0d", tag, pair), 128'(out_a0),
          128'(parent_pair(int'(slots[0]), pair)));
    check($sformatf("d1 of tag %0d pair %0d", tag, pair), 128'(out_d1),
          128'(difference(int'(slots[1]), int'(slots[0]), pair)));
    check($sformatf("d2 of tag %0d pair %0d", tag, pair), 128'(out_d2),
          128'(difference(int'(slots[2]), int'(slots[0]), pair)));
    require(in_use[tag], $sformatf("tag %0d pair %0d after the tag left use", tag, pair));

    // check pair order, with a restart at pair 0 only where one was asked for
    restart = (pair == 0) && restart_allowed[tag] && (beats_of[tag] != 0);
    if (restart) begin
      restart_allowed[tag] = 1'b0;
      formed[tag] = 1'b0;
      restart_beats++;
    end
    require(!formed[tag], $sformatf("tag %0d pair %0d after its last pair", tag, pair));
    require(restart || pair == next_pair[tag],
            $sformatf("tag %0d pair %0d where pair %0d is due", tag, pair, next_pair[tag]));

    // check that the pairs of a row leave back to back
    // A restart of the current pass can let the first pair of a row leave alone,
    // and the unit then drops that half row.
    if (row_open)
      require((tag == row_tag && pair == row_pair + 1) || (tag == row_tag && restart),
              $sformatf("tag %0d pair %0d splits the row of tag %0d pair %0d", tag, pair, row_tag, row_pair));

    next_pair[tag] = pair + 1;
    if (pair == last_pair(tag))
      formed[tag] = 1'b1;
    row_open = (pair % 2 == 0) && (pair != last_pair(tag));
    row_tag = tag;
    row_pair = pair;
    if (beats_of[tag] == 0)
      first_beat_cycle[tag] = cycle_number;
    last_beat_cycle[tag] = cycle_number;
    beats_of[tag]++;
    beats++;
    reads_expected += reads_per_pair(tag);
    if (requested[tag])
      started_seen[tag] = 1'b1;

    // check the row that an odd or last pair writes
    if (pair % 2 == 1 || pair == last_pair(tag)) begin
      int low_pair;
      int high_pair;
      low_pair = pair - (pair % 2);
      high_pair = (low_pair + 1 <= last_pair(tag)) ? low_pair + 1 : low_pair;
      require(write_valid === 1'b1, $sformatf("no row write for tag %0d pair %0d", tag, pair));
      check_count("write_row", int'(write_row), 8 * tag + pair / 2);
      check($sformatf("write_d1 of tag %0d row %0d", tag, pair / 2), write_d1,
            {difference(slots[1], slots[0], high_pair), difference(slots[1], slots[0], low_pair)});
      check($sformatf("write_d2 of tag %0d row %0d", tag, pair / 2), write_d2,
            {difference(slots[2], slots[0], high_pair), difference(slots[2], slots[0], low_pair)});
    end else begin
      require(write_valid === 1'b0, $sformatf("row write for tag %0d pair %0d", tag, pair));
    end
  endtask

  // check that natural starts keep below LIMITS.OPEN_PRIMS
  // A natural start shows as the first rise of busy_tags for a tag nobody asked for. A
  // requested tag counts as formed ahead only from its first pair, which can only
  // undercount.
  task automatic check_starts();
    for (int t = 0; t < 32; t++) begin
      if (busy_tags[t] && !busy_before[t] && in_use[t] && !started_seen[t] && !requested[t]) begin
        int ahead;
        ahead = tags_started_in_use(t);
        require(ahead < int'(cfg_open_prims),
                $sformatf("tag %0d started with %0d primitives formed ahead, limit %0d", t, ahead, cfg_open_prims));
        started_seen[t] = 1'b1;
        natural_starts++;
      end
    end
    if (tags_started_in_use(-1) >= int'(cfg_open_prims) && !all_formed())
      limit_blocks++;
    busy_before = busy_tags;
  endtask

  // pick the frees and restart requests of the next cycle
  task automatic choose_events();
    for (int t = 0; t < 32; t++)
      if (in_use[t] && formed[t] && !busy_tags[t] && outstanding_request != t && chance(free_percent))
        free_now[t] = 1'b1;

    if (outstanding_request >= 0 && formed[outstanding_request] && !busy_tags[outstanding_request])
      outstanding_request = -1;

    // ask for a restart, as a vertex does, for a primitive neither ahead nor held
    // The pass of the same primitive can start in the cycle of the decision, so the
    // request may still restart it at pair 0.
    if (outstanding_request < 0 && !request_now && chance(request_percent)) begin
      int tag;
      tag = below(32);
      for (int tries = 0; tries < 32; tries++) begin
        if (in_use[tag] && opened_earlier[tag] && !formed[tag] && !zero_tags[tag] && !busy_tags[tag] && !free_now[tag]) begin
          request_now = 1'b1;
          request_now_tag = tag;
          restart_allowed[tag] = 1'b1;
          outstanding_request = tag;
          break;
        end
        tag = (tag + 1) % 32;
      end
    end
  endtask

  // compare the outputs of the current cycle
  task automatic observe();
    requests_seen = 1'b0;
    busy_seen = busy_tags;
    zero_seen = zero_tags;
    out_valid_seen = out_valid;
    for (int b = 0; b < 4; b++)
      granted_now[b] = 1'b0;
    if (rst)
      return;

    for (int b = 0; b < 4; b++) begin
      if (b_request[b] && b_grant[b]) begin
        granted_now[b] = 1'b1;
        granted_row[b] = int'(b_row[b]);
        reads_granted++;
      end
    end
    requests_seen = (b_request != 4'd0);

    if (out_valid && out_room && !out_hold) begin
      check_beat(int'(out_tag), int'(out_pair));
    end else begin
      require(write_valid === 1'b0, "row write without a pair leaving");
    end

    check_starts();
    choose_events();
  endtask

  // advance the model over one clock edge
  function automatic void step();
    for (int b = 0; b < 4; b++) begin
      launched[1][b] = launched[0][b];
      launched_row[1][b] = launched_row[0][b];
      launched[0][b] = granted_now[b];
      launched_row[0][b] = granted_row[b];
    end
    for (int t = 0; t < 32; t++)
      if (in_use[t])
        opened_earlier[t] = 1'b1;

    // a reset frees every tag, as the block's reset does
    if (rst) begin
      for (int t = 0; t < 32; t++) begin
        in_use[t] = 1'b0;
        formed[t] = 1'b0;
        free_now[t] = 1'b0;
      end
      outstanding_request = -1;
      request_now = 1'b0;
      row_open = 1'b0;
      busy_before = '0;
      reads_granted = 0;
      reads_expected = 0;
      for (int b = 0; b < 4; b++) begin
        launched[0][b] = 1'b0;
        launched[1][b] = 1'b0;
      end
    end
  endfunction

  task automatic run_cycle();
    @(negedge clk);
    drive();
    #0.25;
    observe();
    @(posedge clk);
    step();
    cycle_number++;
  endtask

  task automatic set_traffic(int bank, int stall_chance, int hold, int room, int open, int request,
                             int free, int slots, int counts);
    bank_percent = bank;
    stall_percent = stall_chance;
    hold_percent = hold;
    room_percent = room;
    open_percent = open;
    request_percent = request;
    free_percent = free;
    slot_range = slots;
    count_range = counts;
  endtask

  // a quiet unit with every bank free
  task automatic set_directed();
    set_traffic(100, 0, 0, 100, 0, 0, 0, 64, 32);
  endtask

  task automatic open_prim(int tag, int slot0, int slot1, int slot2, int count);
    open_now = 1'b1;
    open_now_tag = tag;
    open_now_slots = {6'(slot2), 6'(slot1), 6'(slot0)};
    open_now_count = count;
  endtask

  task automatic ask_restart(int tag, bit may_restart);
    request_now = 1'b1;
    request_now_tag = tag;
    restart_allowed[tag] = may_restart;
  endtask

  // run until every opened primitive is formed and the unit holds nothing, then free the tags
  task automatic drain(string name);
    int waited;
    int stop_open;
    int stop_request;
    stop_open = open_percent;
    stop_request = request_percent;
    open_percent = 0;
    request_percent = 0;
    if (free_percent < 30)
      free_percent = 30;
    waited = 0;
    while ((!all_formed() || busy_seen != 32'd0 || request_now || open_now) && waited < DRAIN_CYCLES) begin
      run_cycle();
      waited++;
    end
    require(all_formed() && busy_seen == 32'd0,
            $sformatf("%s: the unit did not drain in %0d cycles", name, DRAIN_CYCLES));
    for (int t = 0; t < 32; t++)
      free_now[t] = in_use[t];
    repeat (3)
      run_cycle();
    check_count({name, ": parent reads"}, reads_granted, reads_expected);
    reads_granted = 0;
    reads_expected = 0;
    open_percent = stop_open;
    request_percent = stop_request;
  endtask

  task automatic run_phase(string name, int cycles);
    int failed_before;
    int beats_before;
    int restarts_before;
    shown = 0;
    failed_before = failed;
    beats_before = beats;
    restarts_before = restarts_asked;
    repeat (cycles)
      run_cycle();
    drain(name);
    $display("phase %s: %0d cycles, %0d pairs, %0d restarts asked, %0d failures",
             name, cycles, beats - beats_before, restarts_asked - restarts_before, failed - failed_before);
  endtask

  task automatic wait_idle();
    drain("directed");
    repeat (4)
      run_cycle();
  endtask

  // cycle of the first parent request from now, or -1
  task automatic run_to_request(int limit, output int at);
    at = -1;
    for (int i = 0; i < limit && at < 0; i++) begin
      run_cycle();
      if (requests_seen)
        at = cycle_number - 1;
    end
  endtask

  // check that an idle unit starts a PRIM in its open cycle and forms a pair a cycle
  task automatic start_on_open();
    int opened;
    int failed_before;
    shown = 0;
    failed_before = failed;
    set_directed();
    open_prim(1, 0, 1, 2, 31);
    run_cycle();
    opened = cycle_number - 1;
    require(requests_seen, "an idle unit made no parent read in the open cycle");
    repeat (24)
      run_cycle();
    check_count("first pair of tag 1, cycles after the open event", first_beat_cycle[1] - opened, 5);
    check_count("last pair of tag 1, cycles after the open event", last_beat_cycle[1] - opened, 20);
    check_count("pairs of tag 1", beats_of[1], 16);
    wait_idle();
    $display("directed start on open: %0d failures", failed - failed_before);
  endtask

  // check that the next primitive starts one cycle after the last pair of the pass before
  task automatic start_after_pass();
    int opened;
    int second;
    int failed_before;
    shown = 0;
    failed_before = failed;
    set_directed();
    open_prim(4, 0, 1, 2, 7);
    run_cycle();
    opened = cycle_number - 1;
    open_prim(5, 3, 4, 5, 7);
    run_cycle();
    repeat (2)
      run_cycle();
    require(requests_seen, "tag 4 stopped reading before its last pair");
    run_to_request(10, second);
    check_count("first read of tag 5, cycles after the last read of tag 4", second - (opened + 3), 2);
    repeat (20)
      run_cycle();
    check_count("first pair of tag 5, cycles after its first read", first_beat_cycle[5] - second, 5);
    wait_idle();
    $display("directed start after a pass: %0d failures", failed - failed_before);
  endtask

  // check that a primitive held back by the limit starts once a formed tag leaves use
  task automatic start_at_limit();
    int freed;
    int started;
    int failed_before;
    shown = 0;
    failed_before = failed;
    set_directed();
    cfg_open_prims = 6'd1;
    open_prim(6, 8, 9, 10, 1);
    run_cycle();
    repeat (12)
      run_cycle();
    open_prim(7, 11, 12, 13, 5);
    run_to_request(20, started);
    require(started < 0, "tag 7 read with the limit reached");
    free_now[6] = 1'b1;
    run_cycle();
    freed = cycle_number - 1;
    run_to_request(10, started);
    check_count("first read of tag 7, cycles after tag 6 left use", started - freed, 2);
    wait_idle();
    cfg_open_prims = 6'd32;
    $display("directed start at the limit: %0d failures", failed - failed_before);
  endtask

  // check that a restart for the current natural pass lets it go on while its pair 0 is ahead
  task automatic join_natural_pass();
    int opened;
    int failed_before;
    int reads_before;
    shown = 0;
    failed_before = failed;
    reads_before = reads_granted;
    set_directed();
    open_prim(8, 16, 17, 18, 31);
    run_cycle();
    opened = cycle_number - 1;
    ask_restart(8, 1'b0);
    repeat (30)
      run_cycle();
    check_count("pairs of tag 8", beats_of[8], 16);
    check_count("parent reads of tag 8", reads_granted - reads_before, 48);
    check_count("first pair of tag 8, cycles after the open event", first_beat_cycle[8] - opened, 5);
    require(formed[8], "tag 8 not formed");
    wait_idle();
    $display("directed restart joins its natural pass: %0d failures", failed - failed_before);
  endtask

  // check that a restart suspends a natural pass, which resumes where it stood, and that a
  // second restart for the same primitive lets the restart pass go on
  task automatic join_restart_pass();
    int failed_before;
    int reads_before;
    shown = 0;
    failed_before = failed;
    reads_before = reads_granted;
    set_directed();
    open_prim(9, 20, 21, 22, 31);
    run_cycle();
    open_prim(10, 24, 25, 26, 31);
    run_cycle();
    ask_restart(10, 1'b0);
    repeat (3)
      run_cycle();
    require(first_beat_cycle[10] < 0 && busy_seen[10], "tag 10 not waiting for its restart");
    ask_restart(10, 1'b0);
    repeat (60)
      run_cycle();
    check_count("pairs of tag 9", beats_of[9], 16);
    check_count("pairs of tag 10", beats_of[10], 16);
    check_count("parent reads of tags 9 and 10", reads_granted - reads_before, 96);
    require(beats_of[9] == 16 && first_beat_cycle[10] < first_beat_cycle[9] + 16,
            "tag 9 was not suspended for tag 10");
    wait_idle();
    $display("directed restart joins its restart pass: %0d failures", failed - failed_before);
  endtask

  // check that a restart for the current pass after its pair 0 has left restarts it at
  // pair 0, with nothing suspended and nothing formed again afterwards
  task automatic restart_own_pass();
    int failed_before;
    int after;
    shown = 0;
    failed_before = failed;
    set_directed();
    open_prim(11, 28, 29, 30, 31);
    run_cycle();
    repeat (6)
      run_cycle();
    require(beats_of[11] > 0 && !zero_seen[11], "pair 0 of tag 11 has not left");
    ask_restart(11, 1'b1);
    repeat (40)
      run_cycle();
    require(restart_allowed[11] == 1'b0, "tag 11 did not restart at pair 0");
    require(formed[11], "tag 11 not formed after its restart");
    after = beats_of[11];
    repeat (30)
      run_cycle();
    check_count("pairs of tag 11 after it was formed", beats_of[11] - after, 0);
    wait_idle();
    $display("directed restart of its own pass: %0d failures", failed - failed_before);
  endtask

  task automatic cover_check(string name, int hits);
    require(hits != 0, {"no coverage of ", name});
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
    $display("delta unit test, seed state %h", random_state);

    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 256; r++)
        for (int w = 0; w < 2; w++)
          values[b][r][w] = below(1 << 22) - (1 << 21);
    for (int t = 0; t < 32; t++) begin
      table_slots[t] = '0;
      table_count[t] = '0;
      free_now[t] = 1'b0;
      in_use[t] = 1'b0;
    end
    outstanding_request = -1;

    // reset
    set_directed();
    reset_request = 1'b1;
    repeat (4)
      run_cycle();
    reset_request = 1'b0;
    repeat (2)
      run_cycle();

    // start rules and restarts, one case at a time
    start_on_open();
    start_after_pass();
    start_at_limit();
    join_natural_pass();
    join_restart_pass();
    restart_own_pass();

    // random traffic, with restart requests as the scheduler makes them
    cfg_open_prims = 6'd6;
    set_traffic(70, 10, 10, 80, 15, 4, 10, 64, 32);
    run_phase("mixed", 3000);
    cfg_open_prims = 6'd2;
    set_traffic(60, 10, 10, 80, 20, 8, 5, 64, 32);
    run_phase("tight limit", 3000);
    cfg_open_prims = 6'd32;
    set_traffic(50, 20, 10, 60, 30, 4, 20, 8, 4);
    run_phase("short primitives", 3000);
    cfg_open_prims = 6'd3;
    set_traffic(40, 30, 20, 50, 10, 6, 10, 12, 32);
    run_phase("bank conflicts", 3000);

    // reset with passes in flight, then traffic again
    cfg_open_prims = 6'd4;
    set_traffic(70, 10, 10, 80, 20, 5, 10, 64, 32);
    repeat (200)
      run_cycle();
    reset_request = 1'b1;
    repeat (3)
      run_cycle();
    reset_request = 1'b0;
    run_cycle();
    require(!out_valid_seen && busy_seen == 32'd0, "the unit holds work after a reset");
    run_phase("after reset", 2000);

    shown = 0;
    $display("coverage:");
    cover_check("natural starts", natural_starts);
    cover_check("restarts asked", restarts_asked);
    cover_check("restart beats", restart_beats);
    cover_check("cycles at the limit", limit_blocks);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "delta unit test failed");
    $finish;
  end

  // stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
  end

endmodule
