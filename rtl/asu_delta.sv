// Delta unit

module asu_delta (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic [5:0]       cfg_open_prims,
  input  logic [31:0]      tag_in_use,
  input  logic             open_valid,
  input  logic [4:0]       open_tag,
  input  logic [2:0][5:0]  open_slots,
  input  logic [4:0]       open_count,
  output logic [4:0]       lookup_tag,
  input  logic [2:0][5:0]  lookup_slots,
  input  logic [4:0]       lookup_count,
  input  logic             priority_valid,
  input  logic [4:0]       priority_tag,
  input  logic [2:0][5:0]  priority_slots,
  input  logic [4:0]       priority_count,
  output logic [31:0]      zero_tags,
  output logic [31:0]      busy_tags,
  output logic [3:0]       b_request,
  output logic [3:0][7:0]  b_row,
  input  logic [3:0]       b_grant,
  input  logic [3:0][63:0] read_data,
  output logic             out_valid,
  output logic [4:0]       out_tag,
  output logic [3:0]       out_pair,
  output logic [63:0]      out_a0,
  output logic [63:0]      out_d1,
  output logic [63:0]      out_d2,
  output logic             out_room,
  input  logic             out_hold,
  output logic             write_valid,
  output logic [7:0]       write_row,
  output logic [127:0]     write_d1,
  output logic [127:0]     write_d2,
  input  logic             write_room,
  input  logic [31:0]      buffer_tags
);

  localparam int SLOTS = 4;

  // current pass, a pre-empted natural pass and a waiting priority request
  logic            pass_active;
  logic [4:0]      pass_tag;
  logic            pass_zero_ahead;
  logic [2:0][5:0] pass_slots;
  logic [4:0]      pass_count;
  logic [3:0]      pass_pair;
  logic [2:0]      pass_granted;
  logic            pass_natural;
  logic            resume_valid;
  logic [4:0]      resume_tag;
  logic [2:0][5:0] resume_slots;
  logic [4:0]      resume_count;
  logic [3:0]      resume_pair;
  logic            request_valid;
  logic [4:0]      request_tag;
  logic [2:0][5:0] request_slots;
  logic [4:0]      request_count;

  // primitives started since their PRIM, and the next one to start
  logic [31:0] started;
  logic [31:0] started_next;
  logic        ahead_ok;
  logic        candidate_valid;
  logic [4:0]  candidate_tag;
  logic [4:0]  rotate;

  // operand slots between the bank reads and the subtractors
  logic [2:0]                   alloc_pointer;
  logic [2:0]                   take_pointer;
  logic [2:0]                   slots_used;
  logic [SLOTS-1:0]             slot_used;
  logic [SLOTS-1:0][2:0]        operand_valid;
  logic [SLOTS-1:0][2:0][63:0]  operand_data;
  logic [SLOTS-1:0][4:0]        slot_tag;
  logic [SLOTS-1:0][3:0]        slot_pair;
  logic [SLOTS-1:0]             slot_final;

  // subtractor pipeline
  logic        advance;
  logic        pipe_clk;
  logic        valid1;
  logic        valid2;
  logic [4:0]  tag1;
  logic [4:0]  tag2;
  logic [3:0]  pair1;
  logic [3:0]  pair2;
  logic        final1;
  logic        final2;
  logic        final3;
  logic [63:0] a0_1;
  logic [63:0] a0_2;

  // start a primitive from the open event straight away when idle
  // The first pair is requested in the same cycle, so a PRIM opened at edge n
  // has its first parent read at the bank pins at edge n + 2.
  logic            event_start;
  logic            read_active;
  logic [4:0]      read_tag;
  logic [2:0][5:0] read_slots;
  logic [4:0]      read_count;
  logic [3:0]      read_pair;
  logic [2:0]      read_done;
  logic [31:0]     pending;
  logic            candidate_ok;

  assign pending = tag_in_use & ~started;
  assign candidate_ok = candidate_valid & pending[candidate_tag] & ahead_ok;
  // A just-opened PRIM starts at once only when no earlier primitive was
  // pending a cycle ago. The registered flag keeps the tag lookup of the
  // candidate off the read requests and their grants.
  assign event_start = open_valid & ~pass_active & ~resume_valid & ~request_valid & ahead_ok & ~candidate_valid;
  assign read_active = pass_active | event_start;
  assign read_tag = event_start ? open_tag : pass_tag;
  assign read_slots = event_start ? open_slots : pass_slots;
  assign read_count = event_start ? open_count : pass_count;
  assign read_pair = event_start ? 4'd0 : pass_pair;
  assign read_done = event_start ? 3'd0 : pass_granted;

  // pair reads of the current pass
  logic            slot_free;
  logic            final_pair;
  logic [2:0]      needed;
  logic [2:0][2:0] fills;
  logic [2:0][1:0] bank;
  logic [2:0][7:0] row;
  logic [2:0]      want;
  logic [2:0]      select;
  logic [2:0]      grant;
  logic [2:0]      granted_now;
  logic            pair_done;
  logic            pass_done;
  logic            hold_reads;

  assign slots_used = alloc_pointer - take_pointer;
  assign slot_free = (slots_used != 3'(SLOTS));
  assign final_pair = (read_pair == read_count[4:1]);

  // merge the reads of a slot named twice
  assign needed[0] = 1'b1;
  assign needed[1] = (read_slots[1] != read_slots[0]);
  assign needed[2] = (read_slots[2] != read_slots[0]) & (read_slots[2] != read_slots[1]);
  assign fills[0] = {read_slots[2] == read_slots[0], read_slots[1] == read_slots[0], 1'b1};
  assign fills[1] = {needed[1] & (read_slots[2] == read_slots[1]), 1'b1, 1'b0};
  assign fills[2] = 3'b100;

  // map pair k of slot s to bank (k + s) mod 4, row 4s + k div 4
  for (genvar j = 0; j < 3; j++) begin : g_operand
    assign bank[j] = read_pair[1:0] + read_slots[j][1:0];
    assign row[j] = {read_slots[j], read_pair[3:2]};
    assign want[j] = read_active & slot_free & needed[j] & ~read_done[j] & ~hold_reads;
  end

  // one read per bank, lower operands first
  assign select[0] = want[0];
  assign select[1] = want[1] & ~(want[0] & (bank[0] == bank[1]));
  assign select[2] = want[2] & ~(want[0] & (bank[0] == bank[2])) & ~(want[1] & (bank[1] == bank[2]));

  always_comb begin
    b_request = 4'd0;
    b_row = '0;
    for (int j = 2; j >= 0; j--) begin
      if (select[j]) begin
        b_request[bank[j]] = 1'b1;
        b_row[bank[j]] = row[j];
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_grant
    assign grant[j] = select[j] & b_grant[bank[j]];
  end

  assign granted_now = read_done | grant;
  assign pair_done = read_active & slot_free & &(granted_now | ~needed);
  assign pass_done = pair_done & final_pair;

  // track each granted read to its slot
  // The map of which bank fills which slot operand is registered one cycle
  // before the row arrives, so the forwarding mux ahead of the subtractors
  // is steered straight from flops.
  logic [3:0]      bank_clk;
  logic [3:0]      read_granted;
  logic [3:0][1:0] read_slot;
  logic [3:0][2:0] read_fills;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] fills_here;
    logic [1:0] slot;
    logic [2:0] fills_held;

    always_comb begin
      fills_here = 3'd0;
      for (int j = 0; j < 3; j++)
        if (select[j] && bank[j] == 2'(b))
          fills_here = fills[j];
    end

    asu_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (b_grant[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      slot <= alloc_pointer[1:0];
      fills_held <= fills_here;
    end

    assign read_slot[b] = slot;
    assign read_fills[b] = fills_held;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_granted <= 4'd0;
    else
      read_granted <= b_grant;
  end

  // capture returning rows into their slots
  logic [1:0]                 take_slot;
  logic                       take_ready;
  logic                       take;
  logic [SLOTS-1:0][2:0]      arrive;
  logic [SLOTS-1:0][2:0]      arrive_next;
  logic [SLOTS-1:0][2:0][1:0] arrive_bank;
  logic [SLOTS-1:0][2:0][1:0] arrive_bank_next;
  logic [2:0][63:0]           take_operand;

  assign take_slot = take_pointer[1:0];

  always_comb begin
    arrive_next = '0;
    arrive_bank_next = '0;
    for (int e = 0; e < SLOTS; e++)
      for (int j = 0; j < 3; j++)
        for (int b = 0; b < 4; b++)
          if (read_granted[b] && read_slot[b] == 2'(e) && read_fills[b][j]) begin
            arrive_next[e][j] = 1'b1;
            arrive_bank_next[e][j] = 2'(b);
          end
  end

  always_ff @(posedge clk) begin
    if (rst)
      arrive <= '0;
    else
      arrive <= arrive_next;
  end

  always_ff @(posedge clk)
    arrive_bank <= arrive_bank_next;

  // take the oldest complete slot, forwarding operands that arrive this cycle
  assign take_ready = (slots_used != 3'd0) & &(operand_valid[take_slot] | arrive[take_slot]);
  assign take = take_ready & advance;

  for (genvar j = 0; j < 3; j++) begin : g_take
    assign take_operand[j] = operand_valid[take_slot][j] ? operand_data[take_slot][j] : read_data[arrive_bank[take_slot][j]];
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic meta_clk;
    logic meta_load;

    assign slot_used[e] = (3'(2'(e) - take_slot) < slots_used);
    assign meta_load = pair_done & (alloc_pointer[1:0] == 2'(e));

    asu_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (meta_load),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    logic [4:0] tag;
    logic [3:0] pair;
    logic       last;

    always_ff @(posedge meta_clk) begin
      tag <= read_tag;
      pair <= read_pair;
      last <= final_pair;
    end

    assign slot_tag[e] = tag;
    assign slot_pair[e] = pair;
    assign slot_final[e] = last;

    for (genvar j = 0; j < 3; j++) begin : g_data
      logic data_clk;

      asu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (arrive[e][j]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      logic [63:0] data;

      always_ff @(posedge data_clk)
        data <= read_data[arrive_bank[e][j]];

      assign operand_data[e][j] = data;
    end

    always_ff @(posedge clk) begin
      if (rst | (take & (take_slot == 2'(e))))
        operand_valid[e] <= 3'd0;
      else
        operand_valid[e] <= operand_valid[e] | arrive[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 3'd0;
      take_pointer <= 3'd0;
    end else begin
      alloc_pointer <= alloc_pointer + {2'd0, pair_done};
      take_pointer <= take_pointer + {2'd0, take};
    end
  end

  // subtract two components per cycle
  logic needs_write;

  assign needs_write = out_valid & (out_pair[0] | final3);
  assign out_room = ~stall & (~needs_write | write_room);
  assign advance = out_room & ~out_hold;

  asu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_component
    asu_fp_sub u_sub_d1 (
      .clk        (pipe_clk),
      .minuend    (take_operand[1][32*c +: 32]),
      .subtrahend (take_operand[0][32*c +: 32]),
      .difference (out_d1[32*c +: 32])
    );

    asu_fp_sub u_sub_d2 (
      .clk        (pipe_clk),
      .minuend    (take_operand[2][32*c +: 32]),
      .subtrahend (take_operand[0][32*c +: 32]),
      .difference (out_d2[32*c +: 32])
    );
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= take_ready;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    tag1 <= slot_tag[take_slot];
    pair1 <= slot_pair[take_slot];
    final1 <= slot_final[take_slot];
    a0_1 <= take_operand[0];
    tag2 <= tag1;
    pair2 <= pair1;
    final2 <= final1;
    a0_2 <= a0_1;
    out_tag <= tag2;
    out_pair <= pair2;
    final3 <= final2;
    out_a0 <= a0_2;
  end

  // pair rows for the plane banks
  logic        to_half;
  logic        half_valid;
  logic [4:0]  half_tag;
  logic [63:0] half_d1;
  logic [63:0] half_d2;
  logic        half_clk;

  assign to_half = advance & out_valid & ~out_pair[0] & ~final3;
  assign write_valid = advance & needs_write;
  assign write_row = {out_tag, out_pair[3:1]};
  assign write_d1 = {out_d1, out_pair[0] ? half_d1 : out_d1};
  assign write_d2 = {out_d2, out_pair[0] ? half_d2 : out_d2};

  asu_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (to_half),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_tag <= out_tag;
    half_d1 <= out_d1;
    half_d2 <= out_d2;
  end

  always_ff @(posedge clk) begin
    if (rst)
      half_valid <= 1'b0;
    else if (to_half)
      half_valid <= 1'b1;
    else if (write_valid)
      half_valid <= 1'b0;
  end

  // choose what the pass does next
  // A pass changes only between rows, so the two pairs of a row always leave
  // the subtractors back to back and the row is written whole.
  logic        boundary;
  logic        take_request;
  logic        same_tag;
  logic        free_after;
  logic        start_valid;
  logic [4:0]  start_tag;
  logic        start_natural;
  logic [3:0]  pair_next;

  assign pair_next = read_pair + {3'd0, pair_done};
  // The boundary is known from registered state alone: the unit is idle, or
  // its pass stands at the first pair of a row with no read granted yet. A
  // request taken there holds back the pass's reads in that cycle unless the
  // pass simply goes on, so no bank grant reaches the start decision and no
  // row lands in a slot that the restarted pass then takes.
  assign boundary = ~pass_active | (~pass_pair[0] & (pass_granted == 3'd0));
  assign take_request = request_valid & boundary;
  assign same_tag = pass_active & (pass_tag == request_tag);
  assign hold_reads = take_request & ~(same_tag & pass_zero_ahead);
  // A new pass starts only once the unit was idle at the start of the cycle.
  // Starting in the cycle that ends the last pair would put the bank grants
  // of that pair in front of every pass register's load.
  assign free_after = ~read_active;
  assign lookup_tag = candidate_tag;

  always_comb begin
    start_valid = 1'b0;
    start_tag = request_tag;
    start_natural = 1'b0;
    if (take_request) begin
      start_valid = ~same_tag;
    end else if (event_start) begin
      start_valid = 1'b1;
      start_tag = open_tag;
      start_natural = 1'b1;
    end else if (free_after & ~resume_valid & candidate_ok) begin
      start_valid = 1'b1;
      start_tag = candidate_tag;
      start_natural = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      resume_valid <= 1'b0;
      request_valid <= 1'b0;
      pass_granted <= 3'd0;
    end else begin
      request_valid <= priority_valid | (request_valid & ~take_request);
      if (take_request & same_tag) begin
        if (~pass_zero_ahead) begin
          pass_pair <= 4'd0;
          pass_granted <= 3'd0;
        end else begin
          pass_active <= ~pass_done;
          pass_pair <= pair_next;
          pass_granted <= pair_done ? 3'd0 : granted_now;
        end
      end else if (take_request) begin
        // The held-back reads leave the suspended pass where it stood.
        if (pass_active & pass_natural) begin
          resume_valid <= 1'b1;
          resume_tag <= pass_tag;
          resume_slots <= pass_slots;
          resume_count <= pass_count;
          resume_pair <= pass_pair;
        end
        pass_active <= 1'b1;
        pass_natural <= 1'b0;
        pass_tag <= request_tag;
        pass_slots <= request_slots;
        pass_count <= request_count;
        pass_pair <= 4'd0;
        pass_granted <= 3'd0;
      end else if (event_start) begin
        pass_active <= ~pass_done;
        pass_natural <= 1'b1;
        pass_tag <= open_tag;
        pass_slots <= open_slots;
        pass_count <= open_count;
        pass_pair <= pair_next;
        pass_granted <= pair_done ? 3'd0 : granted_now;
      end else if (free_after & resume_valid) begin
        resume_valid <= 1'b0;
        pass_active <= 1'b1;
        pass_natural <= 1'b1;
        pass_tag <= resume_tag;
        pass_slots <= resume_slots;
        pass_count <= resume_count;
        pass_pair <= resume_pair;
        pass_granted <= 3'd0;
      end else if (start_valid) begin
        pass_active <= 1'b1;
        pass_natural <= 1'b1;
        pass_tag <= candidate_tag;
        pass_slots <= lookup_slots;
        pass_count <= lookup_count;
        pass_pair <= 4'd0;
        pass_granted <= 3'd0;
      end else if (free_after) begin
        pass_active <= 1'b0;
        pass_granted <= 3'd0;
      end else begin
        pass_active <= ~pass_done;
        pass_pair <= pair_next;
        pass_granted <= pair_done ? 3'd0 : granted_now;
      end
    end
  end

  // latch a priority request until the pass reaches a row boundary
  logic request_clk;

  asu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (priority_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tag <= priority_tag;
    request_slots <= priority_slots;
    request_count <= priority_count;
  end

  // count primitives formed ahead and pick the next one in tag order
  // Both come from registered state alone, so that a start decided late in
  // the cycle does not reach the pick. A stale candidate is checked at use.
  logic [31:0] start_onehot;
  logic [5:0]  ahead_count;
  logic [63:0] rotated;
  logic [4:0]  offset;

  assign start_onehot = start_valid ? (32'd1 << start_tag) : 32'd0;
  assign started_next = (started & tag_in_use) | start_onehot;

  // decide the limit check from registered compares
  // The count of the kept tags is compared with the limit beside the start
  // decision, and the start only picks one of the two registered results in
  // the next cycle. Only a restart can name a tag that is already counted,
  // because natural starts take pending tags alone.
  logic [31:0] kept;
  logic        kept_below;
  logic        kept_one_below;
  logic        start_adds;
  logic        below_reg;
  logic        one_below_reg;
  logic        adds_reg;

  assign kept = started & tag_in_use;
  assign ahead_count = 6'($countones(kept));
  assign kept_below = (ahead_count < cfg_open_prims);
  assign kept_one_below = ((ahead_count + 6'd1) < cfg_open_prims);
  assign start_adds = start_valid & ~(take_request & kept[request_tag]);

  always_ff @(posedge clk) begin
    if (rst) begin
      below_reg <= 1'b1;
      one_below_reg <= 1'b1;
      adds_reg <= 1'b0;
    end else begin
      below_reg <= kept_below;
      one_below_reg <= kept_one_below;
      adds_reg <= start_adds;
    end
  end

  assign ahead_ok = adds_reg ? one_below_reg : below_reg;
  assign rotated = {pending, pending} >> rotate;

  always_comb begin
    offset = 5'd0;
    for (int i = 31; i >= 0; i--)
      if (rotated[i])
        offset = 5'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 32'd0;
      candidate_valid <= 1'b0;
      candidate_tag <= 5'd0;
      rotate <= 5'd0;
    end else begin
      started <= started_next;
      candidate_valid <= |pending;
      candidate_tag <= rotate + offset;
      if (start_valid & start_natural)
        rotate <= start_tag + 5'd1;
    end
  end

  // report the tags whose pair 0 has not yet reached the subtractor output
  // A vertex of such a tag can still join the bypass, because every later pair
  // of its primitive follows pair 0 in order.
  always_comb begin
    zero_tags = 32'd0;
    if (pass_active && pass_pair == 4'd0)
      zero_tags[pass_tag] = 1'b1;
    for (int e = 0; e < SLOTS; e++)
      if (slot_used[e] && slot_pair[e] == 4'd0)
        zero_tags[slot_tag[e]] = 1'b1;
    if (valid1 && pair1 == 4'd0)
      zero_tags[tag1] = 1'b1;
    if (valid2 && pair2 == 4'd0)
      zero_tags[tag2] = 1'b1;
  end

  assign pass_zero_ahead = pass_active & zero_tags[pass_tag];

  // report every tag with a difference still held here
  logic [31:0] busy_next;

  always_comb begin
    busy_next = buffer_tags;
    if (read_active)
      busy_next[read_tag] = 1'b1;
    if (resume_valid)
      busy_next[resume_tag] = 1'b1;
    if (request_valid)
      busy_next[request_tag] = 1'b1;
    for (int e = 0; e < SLOTS; e++)
      if (slot_used[e])
        busy_next[slot_tag[e]] = 1'b1;
    if (valid1)
      busy_next[tag1] = 1'b1;
    if (valid2)
      busy_next[tag2] = 1'b1;
    if (out_valid)
      busy_next[out_tag] = 1'b1;
    if (half_valid)
      busy_next[half_tag] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy_tags <= 32'd0;
    else
      busy_tags <= busy_next;
  end

endmodule
