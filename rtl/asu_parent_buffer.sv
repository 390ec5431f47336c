// Parent buffer

module asu_parent_buffer (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            pw_valid,
  output logic            pw_ready,
  input  logic [5:0]      pw_slot,
  input  logic [1:0]      pw_beat,
  input  logic [255:0]    pw_data,
  input  logic            write_hold,
  input  logic            issue_waits,
  input  logic            cr_valid,
  output logic            cr_ready,
  input  logic [7:0]      cr_data,
  input  logic [2:0][5:0] prim_slots,
  output logic            prim_blocked_count,
  output logic            prim_blocked_beat,
  input  logic            prim_open,
  input  logic [3:0]      a_request,
  input  logic [3:0][7:0] a_row,
  output logic [3:0]      a_grant,
  input  logic [3:0]      b_request,
  input  logic [3:0][7:0] b_row,
  output logic [3:0]      b_grant,
  output logic [3:0][63:0] read_data,
  output logic [3:0]      read_valid_a,
  output logic [3:0]      read_valid_b,
  output logic            event_credit_error,
  output logic            event_held_slot,
  output logic            idle
);

  // skid buffer
  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic [1:0][5:0]   entry_slot;
  logic [1:0][1:0]   entry_beat;
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic              write_pointer;
  logic              read_pointer;
  logic              pw_ready_reg;
  logic              push;
  logic              read_yield;
  logic              low_limit;
  logic [3:0]        low_cycles;

  // head beat
  logic         head_valid;
  logic [5:0]   head_slot;
  logic [7:0]   head_row;
  logic [255:0] head_data;
  logic         head_held;
  logic         writing;

  // slot counts
  logic [63:0][7:0] count;
  logic [63:0][7:0] count_next;
  logic [63:0]      count_nonzero;
  logic [63:0][2:0] count_room;
  logic [63:0]      count_enable;
  logic [63:0]      count_clk;

  // registered credit
  logic        cr_ready_reg;
  logic        credit_offered;
  logic        credit_was_ready;
  logic [5:0]  credit_slot;
  logic [1:0]  credit_references;
  logic        credit_valid;
  logic        credit_in_range;
  logic [63:0] credit_covered;

  // registered PRIM
  logic            prim_pending;
  logic [2:0][5:0] pending_slots;
  logic            pending_clk;
  logic [2:0]      prim_over;

  // bank ports
  logic [3:0]       bank_read;
  logic [3:0][7:0]  bank_address;
  logic [3:0][1:0]  bank_pair;
  logic [3:0][63:0] bank_write_data;
  logic [3:0]       a_launched;
  logic [3:0]       b_launched;

  // accept and retire beats
  assign push = pw_valid & pw_ready;
  assign head_valid = entry_valid[read_pointer];
  assign head_slot = entry_slot[read_pointer];
  assign head_row = {head_slot, entry_beat[read_pointer]};
  assign head_data = entry_data[read_pointer];

  // A PRIM reaches the counts two cycles after prim_open, so a beat accepted
  // in the same cycle as a PRIM that names its slot is still written first.
  assign head_held = count_nonzero[head_slot];
  assign writing = head_valid & ~head_held;

  always_comb begin
    entry_valid_next = entry_valid;
    if (writing)
      entry_valid_next[read_pointer] = 1'b0;
    if (push)
      entry_valid_next[write_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pw_ready_reg <= 1'b0;
      event_held_slot <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ writing;
      pw_ready_reg <= ~((write_hold | read_yield) & ~low_limit) & ~&entry_valid_next;
      event_held_slot <= head_valid & head_held;
    end
  end

  // yield the banks to the readers
  // A write takes every bank, so beats in every cycle would keep the delta
  // unit out for good. The next beat waits after a PRIM opens, after a write
  // refuses a read and after any read while issue waits, and while the a0
  // reserve is short, but never more than 15 cycles in a row, so that a slow
  // pass or a long run of VERTs cannot hold the writes off for longer.
  assign read_yield = prim_open | (|(a_request | b_request) & (writing | issue_waits));
  assign low_limit = &low_cycles[3:1];

  always_ff @(posedge clk) begin
    if (rst | pw_ready_reg)
      low_cycles <= 4'd0;
    else if (~&low_cycles)
      low_cycles <= low_cycles + 4'd1;
  end

  assign pw_ready = pw_ready_reg & ~rst;
  assign idle = ~|entry_valid;

  // store beats
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [5:0]   slot;
    logic [1:0]   beat;
    logic [255:0] data;

    assign entry_load[e] = push & (write_pointer == 1'(e));

    asu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      slot <= pw_slot;
      beat <= pw_beat;
      data <= pw_data;
    end

    assign entry_slot[e] = slot;
    assign entry_beat[e] = beat;
    assign entry_data[e] = data;
  end

  // check waiting beats against the PRIM
  // The head beat being written in this cycle does not block, because the
  // PRIM's first read starts two cycles later and sees the new row.
  always_comb begin
    prim_blocked_beat = 1'b0;
    for (int e = 0; e < 2; e++)
      for (int j = 0; j < 3; j++)
        if (entry_valid[e] && entry_slot[e] == prim_slots[j] && !(writing && e == int'(read_pointer)))
          prim_blocked_beat = 1'b1;
  end

  // register the credit port
  // The credit input has 550 ps of external delay, so it goes into flops with
  // no logic ahead of them, and the acceptance is formed one cycle later.
  always_ff @(posedge clk) begin
    credit_offered <= cr_valid;
    credit_slot <= cr_data[5:0];
    credit_references <= cr_data[7:6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cr_ready_reg <= 1'b0;
      credit_was_ready <= 1'b0;
      event_credit_error <= 1'b0;
    end else begin
      cr_ready_reg <= 1'b1;
      credit_was_ready <= cr_ready_reg;
      event_credit_error <= credit_valid & ~credit_in_range;
    end
  end

  assign cr_ready = cr_ready_reg & ~rst;
  assign credit_valid = credit_offered & credit_was_ready;

  // judge the credit against the count before any PRIM adds to it
  // Each slot compares its own count, so the 64-way select feeds only the
  // error flag and stays off the count update.
  assign credit_in_range = (credit_references != 2'd0) & credit_covered[credit_slot];

  // register the opened PRIM
  always_ff @(posedge clk) begin
    if (rst)
      prim_pending <= 1'b0;
    else
      prim_pending <= prim_open;
  end

  asu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (prim_open),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk)
    pending_slots <= prim_slots;

  // update each slot count
  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic [7:0] value;
    logic [1:0] prim_add;
    logic [1:0] credit_subtract;
    logic [2:0] change;
    logic       credit_hit;

    always_comb begin
      prim_add = 2'd0;
      for (int j = 0; j < 3; j++)
        if (prim_pending && pending_slots[j] == 6'(s))
          prim_add = prim_add + 2'd1;
    end

    assign credit_hit = credit_valid & (credit_slot == 6'(s));
    assign credit_covered[s] = count[s] >= 8'(credit_references);
    assign credit_subtract = (credit_hit & credit_covered[s]) ? credit_references : 2'd0;
    assign change = {1'b0, prim_add} - {1'b0, credit_subtract};
    assign count_next[s] = count[s] + {{5{change[2]}}, change};
    assign count_enable[s] = rst | credit_hit | (prim_add != 2'd0);
    assign count_nonzero[s] = |count[s];
    assign count_room[s] = (&count[s][7:3]) ? ~count[s][2:0] : 3'd7;

    asu_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[s])
    );

    always_ff @(posedge count_clk[s]) begin
      if (rst)
        value <= 8'd0;
      else
        value <= count_next[s];
    end

    assign count[s] = value;
  end

  // check the PRIM against count overflow
  // The PRIM registered last cycle has not reached the counts yet, so its
  // references are added here. A count's room is saturated at 7, which is
  // more than the six references that can meet on one slot.
  for (genvar i = 0; i < 3; i++) begin : g_named
    logic [2:0] namings;

    always_comb begin
      namings = 3'd0;
      for (int j = 0; j < 3; j++) begin
        if (prim_slots[j] == prim_slots[i])
          namings = namings + 3'd1;
        if (prim_pending && pending_slots[j] == prim_slots[i])
          namings = namings + 3'd1;
      end
    end

    assign prim_over[i] = namings > count_room[prim_slots[i]];
  end

  assign prim_blocked_count = |prim_over;

  // arbitrate each bank and steer the write
  for (genvar b = 0; b < 4; b++) begin : g_port
    assign a_grant[b] = a_request[b] & ~writing;
    assign b_grant[b] = b_request[b] & ~a_request[b] & ~writing;
    assign bank_read[b] = a_grant[b] | b_grant[b];
    assign bank_address[b] = writing ? head_row : (a_request[b] ? a_row[b] : b_row[b]);
    assign bank_pair[b] = 2'(b) - head_slot[1:0];
    assign bank_write_data[b] = head_data[{bank_pair[b], 6'd0} +: 64];
  end

  // track whose read each bank returns
  always_ff @(posedge clk) begin
    if (rst) begin
      a_launched <= 4'd0;
      b_launched <= 4'd0;
      read_valid_a <= 4'd0;
      read_valid_b <= 4'd0;
    end else begin
      a_launched <= a_grant;
      b_launched <= b_grant;
      read_valid_a <= a_launched;
      read_valid_b <= b_launched;
    end
  end

  // parent banks
  asu_sram_256x64 u_parent_bank0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[0]),
    .write_enable (writing),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (read_data[0])
  );

  asu_sram_256x64 u_parent_bank1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[1]),
    .write_enable (writing),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (read_data[1])
  );

  asu_sram_256x64 u_parent_bank2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[2]),
    .write_enable (writing),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (read_data[2])
  );

  asu_sram_256x64 u_parent_bank3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (bank_read[3]),
    .write_enable (writing),
    .address      (bank_address[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (read_data[3])
  );

endmodule
